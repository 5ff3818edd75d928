Clocks, resets and crossings
----------------------------

The block has two clocks, asynchronous to each other. ``clk`` runs the core and ``pclk``
the register interface. The only logic in ``pclk`` is the APB side of
``cdfa_apb_regs`` and the APB reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode func
     - Mode shift
     - Logic
   * - ``clk``
     - 0.952 ns
     - 10 ns
     - Every unit, the core side of the register crossing, ``u_core_reset``
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB registers, the APB side of the register crossing, ``u_apb_reset``

In mode func ``scan_en`` and ``test_mode`` are held at 0. In mode shift both are held
at 1 and both clocks run at 10 ns. The scan ports stand in the RTL with ``scan_out``
tied low, and the chains are stitched in the layout.

Resets
~~~~~~

Both reset pins are active low and asynchronous to every clock. The kit's scan flops
have no asynchronous reset, so each pin is sampled by a two-flop synchronizer in its own
clock (``u_core_reset`` for ``rst_n``, ``u_apb_reset`` for ``presetn``) and the result is
used as a synchronous, active-high reset (``rst`` and ``prst``). Assertion and release
both take two to three cycles of the synchronizer's clock to reach the logic. Because
the reset acts only at clock edges, a reset pulse is lost unless the clock runs during
it, and a pulse shorter than two cycles of its clock may be missed.

Each reset is also synchronized into the other domain inside ``cdfa_apb_regs``. While
``rst`` or its copy in ``pclk`` is high, and while ``prst`` or its copy in ``clk`` is high,
every handshake of the register crossing is held idle on the side that sees it: the
requester drops its request and the responder drops its acknowledge and takes nothing.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A two-flop synchronizer passes a level within three cycles of its clock. With
Tp = 10 ns and Tc = 0.952 ns, the core reset must last until a request that the APB side
was holding has been seen low by the core, otherwise the core would take it again after
the reset:

- ``rst`` rises at most 3 Tc after ``rst_n`` falls and falls at least 2 Tc after it rises,
  so ``rst`` is high for at least the pin's low time less 1 Tc;
- the APB side sees ``rst`` at most 3 Tp later and drops its requests at the next
  ``pclk`` edge (1 Tp);
- the dropped request passes the core's request synchronizer within 3 Tc.

``rst_n`` must therefore be low for at least 4 Tp + 4 Tc = 43.8 ns. The APB reset is
symmetric: the core sees ``prst`` within 3 Tc and drops its acknowledges and its status
request within 1 Tc, which reach the APB side within 3 Tp, so ``presetn`` must also be
low for at least 4 Tp + 4 Tc. Both minimum lengths are given as 5 ``pclk`` cycles and 16
``clk`` cycles, whichever is longer. In mode func 5 ``pclk`` cycles (50 ns) govern, and
with both clocks at 10 ns 16 cycles (160 ns) cover the 80 ns that the same derivation
gives.

After ``rst_n`` is released, the APB side still shows the core in reset for two to
three ``pclk`` cycles (``STATUS`` bit 6), and a ``LOAD`` write in that time completes
with ``apb_pslverr``.

Register crossing
~~~~~~~~~~~~~~~~~

Three four-phase handshakes cross between the domains. Each carries held data that
the sender keeps stable from the rise of its request until the fall of the acknowledge,
and the receiver takes the data in the cycle in which its synchronized request is first
seen high while its acknowledge is low.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Direction
     - Held data
     - Started by
   * - Configuration image
     - ``pclk`` to ``clk``
     - ``MAP`` and ``SET_BASE`` (16 x 24 and 4 x 23 bits)
     - A configuration write, or the end of a core reset
   * - Load command
     - ``pclk`` to ``clk``
     - Set number (2 bits), and back with the acknowledge the reject flag
     - A ``LOAD`` write
   * - Core status
     - ``clk`` to ``pclk``
     - Status, events, error count, decision, totals and sweep counters
     - A change of the status, a pending event or error count, or a reset of either side

The image is stable for its whole transfer because configuration writes wait while a
transfer is in flight. An APB reset can clear the APB copy while a request is high, but
never earlier than one ``pclk`` cycle after the request rose, and the core takes the
image within 3 Tc, so an image is taken whole or not at all.

The core answers a load command in the cycle in which it first sees the synchronized
request. The command enters ``load_valid`` when that register is empty, where it waits
for the context store, and is rejected otherwise. The answer is held with the
acknowledge, a reject flag that the APB side reads while its copy of the acknowledge is
high. The flag changes only when the core answers a new request, so it stays stable
from the rise of the acknowledge until the APB side has seen it fall, also across a core
reset, which clears the acknowledge but not the flag.

The status is copied into the snapshot registers when the previous transfer has
returned to idle. A core reset leaves the snapshot registers as they are, because the
APB side can still take them for up to two ``pclk`` cycles after the reset has dropped
the request, and the first snapshot after the reset carries the cleared status. Events
(decision, load done, save done, AXI read and write errors, header error) and the count
of tokens in error gather in the core between snapshots, so no event is lost when
snapshots follow each other closely. The decision fields, totals and sweep counters are
captured in the core at the decision and copied with every snapshot.

Each synchronizer passes a level within three cycles and each side answers in the next
cycle, so a change of status with no transfer in flight reaches the APB registers within
1 ``clk`` and 4 ``pclk`` cycles. A change just after a snapshot waits for that transfer
to return to idle and for the next one to arrive, at most 8 ``clk`` and 12 ``pclk``
cycles. With ``clk`` periods up to 2 ns these give the bounds in the interface document
(Registers).

Crossings
~~~~~~~~~

Every crossing is one of the schemes below, as the crossing check sees them in the
netlist. A synchronizer is a ``cdfa_sync`` instance fed by exactly one register of the
other domain, and held data are taken only by registers whose enable follows from such a
synchronizer. The synchronizer flops are not scan flops, and no scan chain ends on a
first stage.

.. list-table::
   :header-rows: 1

   * - Source
     - Destination
     - Scheme
   * - ``rst_n`` (pin)
     - ``u_core_reset``
     - reset
   * - ``presetn`` (pin)
     - ``u_apb_reset``
     - reset
   * - ``rst``
     - ``u_apb_regs.u_core_reset_sync``
     - synchroniser
   * - ``prst``
     - ``u_apb_regs.u_apb_reset_sync``
     - synchroniser
   * - ``image_req``, ``load_req``, ``status_ack_p``
     - ``u_image_req_sync``, ``u_load_req_sync``, ``u_status_ack_sync`` (in ``clk``)
     - synchroniser
   * - ``image_ack_c``, ``load_ack_c``, ``status_req_c``
     - ``u_image_ack_sync``, ``u_load_ack_sync``, ``u_status_req_sync`` (in ``pclk``)
     - synchroniser
   * - ``map_field``, ``base_field``
     - ``cfg_map``, ``cfg_set_base``
     - qualified by ``u_image_req_sync``
   * - ``load_set_p``
     - ``load_set``
     - qualified by ``u_load_req_sync``
   * - ``load_reject_c``
     - ``apb_pslverr``
     - qualified by ``u_load_ack_sync``
   * - ``snap_*``
     - ``in_*`` and the decision, total and sweep counter registers
     - qualified by ``u_status_req_sync``
