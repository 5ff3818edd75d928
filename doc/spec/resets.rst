``rst_n`` resets the core and ``presetn`` the APB domain. Each is synchronized into its
own clock and also into the other domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 5 ``pclk`` cycles and 16 ``clk`` cycles
     - Clears every core register, drops every frame, token and queued byte, marks every
       candidate set as not loaded, and clears both histogram sets (256 cycles after
       the reset ends). ``tok_tready`` and ``rpl_tready`` stay low until the clear has
       ended and the configuration image has arrived. The AXI port drives no request.
       The APB registers keep their values, ``STATUS`` shows the core in reset, and a
       ``LOAD`` write completes with ``apb_pslverr``. After the reset the APB copy of the
       configuration is sent to the core as a new image, and the status copies are
       renewed from the cleared core.
   * - ``presetn``
     - 5 ``pclk`` cycles and 16 ``clk`` cycles
     - Clears every APB register. The core keeps its configuration image until the next
       configuration write, which replaces the whole image. A command that the core has
       taken runs to its end, also a load command still held by the context store. An
       image transfer that the reset interrupts is taken whole or not at all. After the
       reset the core sends its status again. Events and tokens in error that arise
       from the fourth ``pclk`` cycle of the reset on reach ``IRQ_STATUS`` and
       ``ERRORS`` after it. Earlier ones can be lost with the APB copy that the reset
       clears.

The NoC bridge's AXI port must be reset with ``rst_n``, and must discard its
outstanding transfers before ``rst_n`` is released, because the manager keeps no state
of a burst across a reset. While either reset is active, every handshake between the
domains returns to idle on both sides.

Both minimum lengths are derived in the specification's section on clocks, resets and
crossings. A ``LOAD`` write in the first ``pclk`` cycles after ``rst_n`` is released can
still complete with ``apb_pslverr``, as long as ``STATUS`` bit 6 is set, and is then
dropped. A ``LOAD`` command that the core took just before a core reset is dropped by
the reset, whether its write completed with or without ``apb_pslverr``.
