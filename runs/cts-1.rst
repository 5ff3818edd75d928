Clock tree 1
============

Two clock trees were built on the placed database of placement run 2 (149,649 cells)
after scan stitching, both with the SRAM clock pins taken off the net during the build
and hung one buffer level above the nearest leaf buffer afterwards, clock wires estimated
on M5, and repair at the slow and fast corners with ``scan_en`` and ``test_mode`` left
free. Timing is on placement estimates.

Scan
----

The stitching found 27,226 scan flops on ``clk`` and 863 on ``pclk``. The ``pclk`` flops
form one chain of their own, so no lockup latch is needed, and the 15 core chains hold
1,815 or 1,816 flops each. The ``pclk`` chain is on ``scan_in[15]`` and ``scan_out[15]``.
Legalization after the repair of the longer chain nets moved no cell.

Builder's own tree
------------------

The first run let the tree builder place every buffer from the ``clk`` pin.

.. code-block:: text

   Clock net "clk": Latency 326.0 - 350.7 ps, skew 24.7 ps, largest slew at a register 32.3 ps
   Clock net "pclk": Latency 233.7 - 240.4 ps, skew 6.8 ps, largest slew at a register 31.9 ps

Hung one level above their leaf buffers, the 48 SRAM clock pins arrive 35 to 76 ps
before the registers of that leaf (about 50 ps on average). Setup repair then took the
worst slack from -391 to -81 ps and inserted 7,773 buffers, and hold repair inserted
7,598. Repair reshapes the tree, so the port registers of ``clk`` spread from 16.7 ps
before to 64.6 ps after their mean arrival of 359.7 ps.

Designed trunk
--------------

The second run builds the planned structure by script: a root buffer at the ``clk`` pin,
a west and an east trunk buffer in the south band, a buffer at the mouth of each channel,
and from it one tap for each tier up the channel and one for the band segment below. The
L1 mouth stands in its channel over the keep-out and takes the east trunk, which reaches it
beside the L0 channel over the tier-1 macros. Each register goes to the tap of its channel
and tier, and each clock gate to the mouth's spine, one level above the taps. The tree
builder then builds a tree under each of the 31 taps and 32 clock gates, and the script
adds delay buffers ahead of every branch whose registers arrive early.

.. code-block:: text

   cts: 31 taps under the trunk, 64 nets get trees
   cts: round 0, latest branch 439.9 ps, 168 delay buffers
   cts: round 1, latest branch 439.1 ps, 14 delay buffers
   cts: round 2, latest branch 439.3 ps, 4 delay buffers

The branch means came within one delay buffer of each other, but the spread inside the
large band branches remained, and the whole tree read 226 to 441 ps before repair. Setup
repair then inserted 15,307 buffers and hold repair 13,004.

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ps)
     - TNS (ns)
     - Worst hold (ps)
     - Port registers of ``clk``, mean and spread (ps)
     - Area (um2)
   * - Builder's own
     - -80.9
     - -66.2
     - +4.1
     - 359.7, -16.7 / +64.6
     - 95,323 after routing
   * - Designed trunk
     - -66.6
     - -1.3
     - +5.0
     - 393.6, -61.0 / +54.3
     - 95,681

The designed trunk left far less total negative slack, and its worst path was the
``scan_in[5]`` input into a ``pclk`` scan flop, a crossing that the chain order of that run
made. The ``pclk`` chain was then moved to port 15 and the trunk built again on the new
scan database, which is the tree that route 1 took on:

.. code-block:: text

   cts: clk port registers 1515, insertion mean 437.3 ps, from 421.8 to 477.2, skew to mean -15.5 / 39.9 ps
   cts: pclk port registers 84, insertion mean 219.1 ps, from 217.5 to 222.3, skew to mean -1.7 / 3.1 ps
   wns max -127.4
   tns max -9371.9
   worst slack min 1.1

Its worst path is again the scan input into the ``pclk`` chain, now ``scan_in[15]``.

With the SRAMs hung one level above their leaf buffer, the trunk clocked them only 31 ps
before their registers on average. The last run therefore hangs each SRAM on the net
above its nearest leaf buffer whose arrival is closest to 50 ps before that leaf's
registers. That gave a mean lead of 46.9 ps (from -13.7 to 80.6 ps), and this is the tree
that route 1's third pass took on:

.. code-block:: text

   cts: clk port registers 1515, insertion mean 446.2 ps, from 424.6 to 476.7, skew to mean -21.6 / 30.5 ps
   wns max -129.6
   tns max -273.6
   worst slack min 5.2

The two SRAMs of store L1 in the top tier stand about 33 um from their nearest leaf and
are clocked 7 and 14 ps after those registers, not before. The
designed trunk is kept. Neither tree meets the port skew limit of 30 ps at the port
registers: the repairs move the register arrivals after the tree is built, and the
trunk's band branches are too wide for one tap each.

Not run or not checked
----------------------

Timing here is on placement estimates. Clock-pin slew was judged at the slow corner
(32 ps) only; the typical corner was not loaded. The shift mode was not timed on its own.
