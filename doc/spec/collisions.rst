The table gives, for every address or resource on which two requests can meet, what
is seen at the ports and registers. Where the outcome does not depend on the order, the
order is free and any model may choose it.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two tokens of one beat on the same count of one row
     - Both are counted: the count rises by two, saturating at 65,535.
   * - Two tokens of one beat on different counts of the same half row
     - Both are counted, with one read of the half row.
   * - A token on a half row whose read or write-back is still in flight
     - The token is counted exactly once. Counts are exact whatever the order in which
       the unit's read, fill and write-back complete.
   * - The last counts of a frame and the sweep of that frame's set
     - The sweep starts only after every count of the frame has been written to its
       set, so the sweep reads final counts and no count leaks into a later frame.
   * - A header for a set that is still being swept or cleared
     - The header waits until the set is clear. ``tok_tready`` falls once the path
       behind the header is full (Intake and histogram, Frame boundaries).
   * - Back-to-back symbols of one lane on one row
     - The second symbol is coded with the row as adapted by the first, in the next
       cycle. At a tile start the row is read again from the primary, never forwarded.
   * - Both lanes missing on one primary row in the same cycle, or with both requests
       waiting
     - One read of the primary serves both lanes, and each lane sees the unadapted row.
   * - Both lanes missing on different rows
     - The lanes take turns. Only the rate is affected.
   * - A write of the refresh target by the update tile and a later read of that row
     - The read returns the written row.
   * - An AXI load and a sweep
     - They never overlap. A sweep waits until no load is active, and a load command is
       held from one cycle before the sweep starts until the decision is published. A
       command that reaches the context store before that cycle starts first, unless
       its set is held for the frame that encodes, so commands that follow each other
       postpone the sweep.
   * - An AXI load into the primary or refresh target of the frame that encodes
     - The command is held until the frame's encode ends, with its save when refresh is
       set. When refresh is clear only the primary is held, whatever the header's
       target. ``STATUS`` shows load held.
   * - An AXI load into another set during an encode or a refresh copy
     - The load runs. The lanes and the refresh copy never read the set that is loading,
       and the refresh copy takes the store port first.
   * - The refresh copy and lane requests
     - They never overlap. The copy starts after the frame's last replay beat and after
       both lanes are idle.
   * - A ``LOAD`` write while the core is in reset (``STATUS`` bit 6 set)
     - The write completes with ``apb_pslverr`` and the command is dropped.
   * - Any other APB access while the core is in reset
     - Reads return the APB copies, which keep their last values. Configuration writes
       complete and are sent to the core as a new image after the reset.
   * - A ``LOAD`` write while an earlier command waits on the core's side of the
       crossing (``load_valid``, which ``STATUS`` bit 5 shows with a delay)
     - The write completes after five wait states with ``apb_pslverr`` and the command
       is dropped. The waiting command is kept and starts as it would have.
   * - A ``LOAD`` request that reaches the core in the cycle in which the waiting
       command's load starts
     - The core rejects it, because the waiting command still occupies its side of the
       crossing in that cycle. A request that arrives one cycle later is taken. Either
       way the write completes after five wait states, and a taken command loads
       unless a core reset drops it (Resets).
   * - A ``LOAD`` write while a load is running and no command waits
     - The core takes the command, which waits and shows as load held until the
       running load ends. Its load starts in the next cycle unless its set is held.
       Commands are started in the order in which they were taken.
   * - A command that the core takes while no load is active
     - For one cycle the core shows neither load active nor load held, which
       ``STATUS`` can show too. The load then starts, or the command shows as held.
   * - A ``LOAD`` command for the set that is loading
     - The second load runs after the first. Its start clears the loaded bit again.
   * - A configuration write while an image transfer is in flight
     - The write waits until the transfer ends, then starts another transfer with the
       whole image.
   * - A clearing write to ``ERRORS`` or ``IRQ_STATUS`` and a new event in the same cycle
     - The new event is kept.
