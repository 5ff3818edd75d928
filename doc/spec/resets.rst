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
       ``LOAD`` write completes with ``apb_pslverr``.
   * - ``presetn``
     - 5 ``pclk`` cycles and 16 ``clk`` cycles
     - Clears every APB register. The core keeps its configuration image until the next
       configuration write, which replaces the whole image. A command that the core has
       taken runs to its end.

The NoC bridge's AXI port must be reset with ``rst_n``, and must discard its
outstanding transfers before ``rst_n`` is released, because the manager keeps no state
of a burst across a reset. While either reset is active, every handshake between the
domains returns to idle on both sides.
