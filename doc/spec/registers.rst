Registers are 32 bits wide at word addresses. ``apb_pstrb`` applies to every writable
field. An unmapped address reads as zero, ignores writes and completes without error.
A write to a read-only register other than ``ERRORS`` is ignored and completes without
error.
The configuration registers live in the APB domain, and the core works from its own
copy of them, the configuration image, which is replaced as a whole after every
configuration write and after every core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43444641
   * - 0x004
     - ``PARAMS``
     - RO
     - [7:0] score slices S
   * - 0x010
     - ``LOAD``
     - WO
     - [1:0] set. Starts a load of that candidate set from its base address. Reads as
       zero.
   * - 0x014
     - ``STATUS``
     - RO
     - [3:0] loaded, [4] load active, [5] load held, [6] core in reset,
       [7] image transfer in flight, [8] encode busy
   * - 0x018
     - ``DECISION``
     - RO
     - [1:0] primary, [2] refresh, [5:4] target (zero unless ``refresh_allowed`` is set
       without a header error), [6] token error, [7] header error, [31:16] frame number
       of the last decision
   * - 0x01C
     - ``ERRORS``
     - RO, write clears
     - [15:0] tokens in error (saturating), [16] AXI read error, [17] AXI write error,
       [18] header error
   * - 0x020
     - ``IRQ_STATUS``
     - W1C
     - [0] decision, [1] load done, [2] save done, [3] error
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - [3:0], ``apb_irq`` is the OR of enabled status bits
   * - 0x030 + 4k
     - ``SET_BASE[k]``
     - RW
     - Base address of candidate set k (k = 0 to 3), bits 8:0 read as zero
   * - 0x040 + 4t
     - ``MAP[t]``
     - RW
     - Context map entry t (t = 0 to 15): [9:0] base, [20:12] count, [28:24] nsyms
   * - 0x080 + 8k
     - ``TOTAL_LO[k]``
     - RO
     - Bits 31:0 of candidate k's total in the last sweep
   * - 0x084 + 8k
     - ``TOTAL_HI[k]``
     - RO
     - Bits 39:32 of that total
   * - 0x0A0
     - ``SWEEP_CYCLES``
     - RO
     - [15:0] cycles from the first product of the last sweep to its last, inclusive
   * - 0x0A4
     - ``SWEEP_LATENCY``
     - RO
     - [15:0] cycles from the first read of the last sweep to its first product
   * - 0x0A8
     - ``DECISION_CYCLES``
     - RO
     - [7:0] cycles from the last product of the last sweep to its decision

Bits that the table does not name read as zero and ignore writes. Every register resets
to zero except ``ID`` and ``PARAMS``. ``STATUS``, ``DECISION``, ``ERRORS``, the totals
and the sweep counters are copies in the APB domain of the core's status, renewed by the
crossing within 14 ``pclk`` cycles after the core's status changes, or 5 when no
transfer is in flight. ``IRQ_STATUS`` bits are set by events that the crossing carries.

A write to ``SET_BASE`` or ``MAP`` completes when the APB copy is written. If an image
transfer is in flight it waits (``apb_pready`` low) until the transfer ends, so that the
image never changes while the core takes it. Software writes the context map only
while no frame is in intake or encode, and sends the next header only once ``STATUS``
bit 7 reads 0.

A write to ``LOAD`` needs the core's answer. The core takes the command when its side of
the crossing holds no other command, and rejects it otherwise. A taken command
completes without error. A rejected command, and a ``LOAD`` written while the core is
in reset, completes with ``apb_pslverr`` and is dropped. Neither sets a bit in
``ERRORS`` or ``IRQ_STATUS``. A ``LOAD`` write with ``apb_pstrb[0]`` clear does nothing
and completes without error.

A taken command waits on the core's side of the crossing until the context store
starts its load, which happens once no load is active and the command's set is not held
(specification, Requests that meet). In the core, load held (``STATUS`` bit 5) is set
from the second cycle after the command is taken until the cycle in which its load
starts, and the APB copy follows as it does for any change of the status.

After a ``LOAD`` that completes with ``apb_pslverr``, software reads ``STATUS``. With
bit 6 set it writes the command again after the core reset, and otherwise once bit 5
reads 0, or on the load done interrupt of the waiting command. A write that is rejected
again is retried in the same way. A command that waits for the primary or refresh
target of the frame that encodes is held until that encode and its save end, so
software must keep feeding the replay stream and serving the block while it waits to
retry. A retry that is made to wait for a decision or for the end of the encode
deadlocks the block, though no longer the bus.

Every access completes within a fixed number of ``pclk`` cycles while both clocks run.
Each access takes at least two wait states, because the APB inputs are registered at the
pins. The table gives the longest wait of each access in wait states, the access-phase
cycles with ``apb_pready`` low, for ``clk`` periods up to 2 ns.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait states
   * - Any read
     - 2
   * - A write to any register but ``SET_BASE``, ``MAP`` and ``LOAD``, or to an unmapped
       address
     - 2
   * - A write to ``SET_BASE`` or ``MAP`` with no image transfer in flight
     - 2
   * - A write to ``SET_BASE`` or ``MAP`` during an image transfer
     - 7
   * - A ``LOAD`` write that the core takes or rejects
     - 5
   * - A ``LOAD`` write while the core is in reset, or with ``apb_pstrb[0]`` clear
     - 2
   * - A ``LOAD`` write during which a core reset starts
     - 5

The image transfer keeps a configuration write waiting for at most five cycles, when
the write reaches the pin registers in the cycle after the transfer has started. A
``LOAD`` write waits three cycles for the round trip through the load crossing, which
holds while four ``clk`` cycles fit in one ``pclk`` cycle.

A write to ``ERRORS`` clears the token count when ``apb_pstrb[0]`` or ``apb_pstrb[1]``
is set, and bits 18:16 when ``apb_pstrb[2]`` is set. A write of ones to ``IRQ_STATUS``
with ``apb_pstrb[0]`` set clears those bits. An event that arrives in the cycle of a
clearing write is kept. ``IRQ_STATUS`` bit 3 is set by every event that sets a field of
``ERRORS``: tokens in error on either stream, an AXI read or write error, or a frame with
a header error. Load done is set by every finished load, also one that ended in error,
and save done by every finished refresh save.

The core reports its status to the APB domain as described under Register crossing. During
a core reset the copies keep their last values and ``STATUS`` bit 6 is set. After the
reset the core sends its cleared status, so that ``DECISION``, the totals and the sweep
counters read zero until the next decision, and ``STATUS`` bits 5:0 and 8 start from
zero.
``ERRORS`` and ``IRQ_STATUS`` keep their bits. ``STATUS`` bit 7 is set from a
configuration write until the core has acknowledged the image, and after a write during a
core reset only once the reset has ended, while the image crosses.
