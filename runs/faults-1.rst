Faults 1
========

Release 1.3 (the RTL of commit ``1e47b4e``) showed four faults at its ports. A
``SET_BASE`` that was not 512-byte aligned made load and save bursts cross a 4 KB
boundary, because the register kept bits 31:5 while a load or save moves 48 bursts of
512 bytes from the base. After both resets with ``rst_n`` released first the core got no
configuration image, because the APB reset cleared the image that the core reset had
left pending. The status copies could read as cleared during a core reset, because the
core reset cleared the snapshot registers while the APB side could still take them.
``DECISION`` also showed the header's target with ``refresh_allowed`` clear.

Commit ``767c204`` mended all four. ``SET_BASE`` keeps bits 31:9, a core reset leaves
an image owed in a flop that only the start of an image clears, the snapshot registers
have no reset, and the target field is zero unless ``refresh_allowed`` is set without a
header error. The owed flag still lost the image in one window. When ``presetn`` falls
about 7 to 18 ns after ``rst_n`` rises, ``prst`` rises on the ``pclk`` edge that starts
the image, the request and the core's copy of ``prst`` reach the core together, the
core takes nothing, and the flag is already clear, so ``cfg_valid`` and ``tok_tready``
stay low until software writes a configuration register. Commit ``d6cc19d`` has the APB
side read ``cfg_valid`` through a synchronizer of its own and send the APB copy whenever
the core has no image. The present RTL is that of ``d6cc19d``.

Commit ``f1f441f`` added the checks. The AXI model flags every burst that crosses a
4 KB boundary, and the ``refresh`` run writes ``SET_BASE[2]`` = 0x1000_0FE0. The
``both_resets`` run releases ``presetn`` 1 to 8 ``pclk`` cycles after ``rst_n``, the
``core_reset`` run reads the status copies during a core reset at 13 offsets from a
load's end, and the ``errors`` case gains frames 3 and 4 with header 0x37. The register
unit testbench gains the ``SET_BASE`` check and cases g and h, and case i (commit
``231f815``) sweeps the window that ``767c204`` missed. The verification plan describes
each check.

Runs
----

.. code-block:: text

   make bench BENCH_DIR=build/tbimg/bench THREADS=3
   build/tbimg/bench/cdfa_tb +test=NAME +period_ns=0.952
   make unit-apb-regs APB_REGS_BUILD=build/tbimg/apb

The earlier RTL ran in scratch copies of the present checkout with ``rtl/`` taken from
``1e47b4e`` and from ``767c204``, built and run by the same ``make bench`` with the
build folder outside the checkout. The register unit testbench of the present checkout
was built by the command in ``tb/unit/apb_regs.mk`` against each commit's
``rtl/cdfa_apb_regs.sv``. The four-state simulator ran the register unit testbench from
a file list of the same four files, on the present RTL and on ``767c204``.

.. list-table::
   :header-rows: 1

   * - Test
     - ``1e47b4e``
     - ``767c204``
     - Present RTL
   * - ``refresh``
     - FAIL, 35 errors, 339,936 cycles
     - PASS, 25,702 cycles
     - PASS, 25,702 cycles
   * - ``errors``
     - FAIL, 2 errors, 98,896 cycles
     - PASS, 98,896 cycles
     - PASS, 98,896 cycles
   * - ``core_reset``
     - FAIL, 5 errors, 152,609 cycles
     - PASS, 152,609 cycles
     - PASS, 152,609 cycles
   * - ``both_resets``
     - FAIL, 8 errors, 264,473 cycles
     - PASS, 235,146 cycles
     - PASS, 235,146 cycles
   * - The other eight runs
     - PASS
     - PASS
     - PASS
   * - Register unit, ``SET_BASE[2]`` before the cases
     - reads 0x0010_81E0, not in the image
     - passed
     - passed
   * - Register unit, case g
     - 0 passed, 8 failed
     - 8 passed
     - 8 passed
   * - Register unit, case h
     - 791 passed, 63 failed
     - 854 passed
     - 854 passed
   * - Register unit, case i
     - 1,512 passed, 111 failed
     - 1,707 passed, 60 failed
     - 1,947 passed
   * - Register unit, cases a to e
     - 3,417 passed
     - 3,417 passed
     - 3,417 passed
   * - Register unit, four-state simulator
     - not run
     - case i 60 failed
     - BENCH PASS, counts as in Verilator

The other eight runs took the same cycles on all three. The failing lines of
``1e47b4e`` in the top-level runs, the first of each kind::

      1679217 BENCH ERROR: SET_BASE[2] written 0x10000fe0 reads 0x10000fe0, expected 0x10000e00
      3989356 BENCH ERROR axi: read burst at 0x10000fe0, len 15 size 5, crosses a 4 KB boundary
    111419700 BENCH ERROR axi: write burst at 0x10000fe0, len 15 size 5, crosses a 4 KB boundary
     86749217 BENCH ERROR: frame 3: primary 0 refresh 0 target 3 token error 0 header error 0, expected 0 0 0 0 0
     93299217 BENCH ERROR: frame 4: primary 0 refresh 0 target 3 token error 1 header error 0, expected 0 0 0 1 0
     58053912 BENCH ERROR: core reset 11 cycles after the last read beat of a LOAD: STATUS 0x040 DECISION 0x00000000 SWEEP_CYCLES 0, expected 0x051 or 0x043, 0x000000c0 and 6144
     17701964 BENCH ERROR: presetn 1 pclk cycles after rst_n: tok_tready still low 4000 cycles after presetn rose

In ``refresh`` 18 bursts crossed a 4 KB boundary (bursts 0, 8, 16, 24, 32 and 40 of two
loads of C2 and of its save), the bursts past the relocated set left the memory, and
768 rows of C2 differed at the end. ``core_reset`` failed at the offsets measured as
11, 13, 15, 17 and 19, and ``both_resets`` at all eight lags. In the register unit
testbench ``1e47b4e`` gave::

      419000 ERROR SET_BASE[2] bits 8:0: read 038 = 001081e0, expected 00108000
    103468000 ERROR presetn 1 pclk cycles after rst_n: no image 40 pclk cycles after presetn (cfg_valid 0)
    149274000 ERROR clk 0.952 ns, presetn 0.0 ns after rst_n: no image 43.8 ns after presetn rose (cfg_valid 0)

Case h failed at offsets 6 to 26, and case i at every offset from 0 up to 16.5 to
18.0 ns, with no round at any period in which the core took the zero image after
``presetn``. On ``767c204`` case i failed in one window at each period::

    151422000 ERROR clk 0.952 ns, presetn 8.0 ns after rst_n: no image 43.8 ns after presetn rose (cfg_valid 0)

.. list-table::
   :header-rows: 1

   * - ``clk`` period
     - Offsets without an image on ``767c204``
     - Present RTL: image held at the APB reset, taken during it, zero image after it
     - Longest time to the zero image after ``presetn`` (bound)
   * - 0.952 ns
     - 8.0 to 18.0 ns (21)
     - 20, 24, 37
     - 32.0 ns (43.8)
   * - 1.5 ns
     - 7.0 and 8.0 to 16.5 ns (19)
     - 17, 30, 34
     - 34.2 ns (46.0)
   * - 2 ns
     - 8.5 to 18.0 ns (20)
     - 14, 29, 38
     - 34.0 ns (48.0)

Every check of case i was seen to fail on a scratch copy of the present register block
with one fault planted. An APB reset that leaves an image to send failed 134 rounds with
"the apb reset replaced the image", an image without ``SET_BASE`` failed 134 with
"neither the written nor the zero copy", and an image take that copies nothing failed 52
with "held an image at the apb reset, but took MAP[7] 0x00000000".

The runs made for commits ``f1f441f`` and ``6ca4eda`` also passed the twelve runs in the
four-state simulator with seed 1 on the present RTL, where ``refresh``, ``both_resets``
and ``backpressure`` ended after 25,692, 233,833 and 83,728 cycles, and the sign-off
command's ``lock``, ``design`` and ``bench`` checks (2 of 2, 14 of 14 and 16 of 16 items).

Earlier results
---------------

The verification plan also gave the bench of release 1.3 on the RTL of release 1.2,
which this run did not repeat. The register unit testbench failed cases a (508 failed)
and b (21) and stopped at its watchdog in case c, where a ``LOAD`` behind a command held
without end waited with ``apb_pready`` low, and case f failed twice. The ``refresh`` run
failed: the third queued ``LOAD`` reached six wait states (it ended after 100), the
``LOAD`` of C0 passed the limit and never ended, and the watchdog expired with frame 1's
decision unread and the replay stopped at beat 236 of 316. Release 1.2 deadlocks there
because the held load of frame 0's refresh target starts only after frame 1's decision
has been read and its replay released. Each check of that bench was also seen to fail
on a scratch copy of the release 1.3 RTL with one fault planted: the reject flag stuck
at 0, a request taken in the cycle in which the held load starts, a ``LOAD`` not refused
during a core reset, the waiting command cleared by an APB reset, ``apb_pstrb[0]``
ignored, and the limits set one lower. On the present RTL the queued loads of
``refresh``, ``drain_race`` and ``first_touch`` meet 1, 2 and 3 rejections, and the
``LOAD`` of C0 in ``refresh`` is rejected once and taken after the save's 48 responses
with 80 replay beats taken meanwhile, as on release 1.3.

Not run
-------

The four-state simulator did not run the top-level bench on ``1e47b4e`` or ``767c204``,
nor the register unit testbench on ``1e47b4e``, and this run did not repeat the
top-level runs in it on the present RTL. Coverage, mutants and gate-level simulation
were not run with the new checks, and the sign-off command was not run after case i,
which belongs to ``make unit`` and not to the sign-off command's runs.

A second window of cleared status copies, 38 to 53 cycles after a load's last beat,
that was reported with the fault did not show in the ``core_reset`` run. A probe copy of
that run on ``1e47b4e``, over offsets 0 to 70, found cleared copies at offsets between 7
and 33 and at 68 or 70. The run judges 13 offsets around one load's end. Case i sees no
metastability: every synchronizer samples a clean level, and a ``presetn`` edge that
meets a ``pclk`` edge is ordered by the simulator. Its bound, 4 Tp + 4 Tc, stands about one ``pclk`` and one
``clk`` cycle above the longest time seen (34.2 ns against 46.0 ns at 1.5 ns), so a
design one ``pclk`` cycle slower would still pass. The other cases run only at 0.952 ns.

On the present RTL two planted faults still pass the whole register unit testbench:
``pending`` without its ``answered`` term, and a load request raised before the APB
side's copy of the acknowledge has fallen. The top-level runs were not repeated with
them. A core reset that keeps the waiting command passes case b and is caught only by
the older reset loop (3 errors, offsets 32 to 34). On ``1e47b4e`` the queued-load check
of ``refresh`` printed "3 LOADs written back to back read 144 bursts, expected 144
(STATUS 0x00000003)", because it failed on the missing loaded bit of C2 while the
message gives only the burst count.
