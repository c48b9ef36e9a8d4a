Sign-off
========

A release is signed off from the runs of ``make release`` on a clean
checkout, which writes its figures into ``runs/release-1.0.md``. The release
run has not been made yet, so no row below comes from a release run. Each row
carries the latest figure kept in ``runs/`` or in the README status, with the
run and the commit it was measured on. The rows follow the steps of the
release record, so that the release run's figures replace them row for row,
and the last column of a replaced row then reads yes.

The committed design is that of 49fa8cc. Its RTL, constraints and flow are
unchanged up to 8ff9670, so a figure measured on any commit in that range
belongs to it. A figure from an older commit is marked with that commit.

Clocks
------

Each cell gives the frequency reached and the setup slack (``1/target -
1/achieved``) on one seed of ``make seeds``, routed without
``--timing-allow-fail``. All four seeds come from ``runs/pnr-8.md``, netlist
X at 49fa8cc.

.. list-table::
   :header-rows: 1
   :widths: 16 9 15 15 15 15 8

   * - Clock
     - Target
     - Seed 1 (committed)
     - Seed 2
     - Seed 3
     - Seed 4
     - Release run
   * - core
     - 50 MHz
     - 67.42 MHz, 5.17 ns
     - 69.09 MHz, 5.53 ns
     - not finished
     - not finished
     - no
   * - memory
     - 125 MHz
     - 137.29 MHz, 0.72 ns
     - 137.49 MHz, 0.73 ns
     - not finished
     - not finished
     - no
   * - pixel 0
     - 74.25 MHz
     - 102.90 MHz, 3.75 ns
     - 110.23 MHz, 4.40 ns
     - not finished
     - not finished
     - no
   * - pixel 1
     - 74.25 MHz
     - 109.60 MHz, 4.34 ns
     - 100.90 MHz, 3.56 ns
     - not finished
     - not finished
     - no
   * - pixel 2
     - 74.25 MHz
     - 86.71 MHz, 1.94 ns
     - 91.62 MHz, 2.55 ns
     - not finished
     - not finished
     - no
   * - fifo
     - 60 MHz
     - 90.28 MHz, 5.59 ns
     - 91.52 MHz, 5.74 ns
     - not finished
     - not finished
     - no
   * - reference
     - 25 MHz
     - not recorded
     - not recorded
     - not finished
     - not finished
     - no
   * - hold
     - no violation
     - none
     - none
     - not finished
     - not finished
     - no

Seed 3 stalled in the static placer's strict legalisation and was stopped
after 62 minutes. On seed 4 router1 stopped making progress with 35,834 arcs
left and was stopped. ``make seeds`` passes, because the committed seed and
one other meet every check, but only two of the four seeds report figures,
where the release needs all four reported. The reference clock is timed by
nextpnr, but its figure was not copied into ``runs/pnr-8.md``. The last
recorded figure is 109.63 MHz (30.88 ns of slack) on the netlist of 58b2127
(``runs/pnr-3.md``).

Seed 1 was routed once more with ``make pnr SEED=1`` on 8ff9670 while this
table was written, on a machine with a load of 15 to 29, in 1,747 s. It gave
every clock figure of seed 1 above to the last digit, 202.92 MHz (35.07 ns)
on the reference clock, no hold violation, the routed crossing margin of
4.06 ns and the same I/O figures. That run is not kept as a run record.

Crossings and I/O
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 24 30 16 8

   * - Check
     - Target
     - Figure
     - Run
     - Release run
   * - crossings in the synthesized netlist (``tools/crossings.py``)
     - every bit through a library cell, no synchronizer fed through logic,
       the PLL lock through its own synchronizer
     - 1,531 bits, none outside a cell, PLL lock in its synchronizer
     - synthesis in the test command, clean checkout of 1f1bf49
     - no
   * - routed crossing delays (``tools/crossings.py --report``)
     - longest delay and spread of each word below the smaller period (8.0,
       13.47, 16.67 ns)
     - 114 words, worst margin 4.06 ns (seed 1) and 4.90 ns (seed 2)
     - ``runs/pnr-8.md``, 49fa8cc
     - no
   * - SDRAM budget (``tools/io_budget.py``)
     - every pin in its I/O register, setup and hold met, read delay in its
       window
     - met on seeds 1 and 2. Setup 1.90 ns and hold 2.60 ns at the SDRAM,
       read delay 3.10 to 4.70 ns in the window of 1.8 to 6.1 ns, all from
       assumed figures
     - ``runs/pnr-8.md``, 49fa8cc. Margins as printed in ``runs/pnr-5.md``,
       5ec21f6
     - no
   * - bridge budget (``tools/io_budget.py``)
     - every pin in its I/O register, clock pin to output pin within 6.0 ns
     - met on seeds 1 and 2. 3.60 ns (0.10 ns routed, 3.5 ns assumed)
     - ``runs/pnr-8.md``, 49fa8cc. Figure as printed in ``runs/pnr-5.md``,
       5ec21f6
     - no
   * - pins and I/O standards (``tools/pinplan.py --check``)
     - every port on one pin with the I/O type of the interface document
     - 145 pins, check passes
     - test command, clean checkout of 1f1bf49
     - no

The I/O budgets use the assumed figures of the board requirements document.
nextpnr gives the global clock network no delay, so the routed design
contributes only the registers' placement in the I/O cells and the fabric
routes into them.

Device use
----------

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 28 8

   * - Resource
     - Used
     - Device
     - Run
     - Release run
   * - LUT positions (``TRELLIS_COMB``)
     - 55,834 (66.8 %)
     - 83,640
     - ``runs/pnr-5.md``, netlist F at 5ec21f6, seed 1
     - no
   * - flip-flops (``TRELLIS_FF``)
     - 54,610 (65.3 %)
     - 83,640
     - ``runs/pnr-5.md``, 5ec21f6
     - no
   * - block RAMs (``DP16KD``)
     - 146 (70.2 %)
     - 208
     - ``runs/pnr-5.md``, 5ec21f6
     - no
   * - multipliers (``MULT18X18D``)
     - 36 (23.1 %)
     - 156
     - ``runs/pnr-5.md``, 5ec21f6
     - no
   * - I/O (``TRELLIS_IO``)
     - 145 (39.7 %)
     - 365 sites, 259 user I/O in the package
     - ``runs/pnr-5.md``, 5ec21f6
     - no

No run record gives the placed figures of 49fa8cc. Its synthesis gives
28,677 LUT4, 56,025 flip-flops, 149 block RAMs and 36 multipliers (README
status, from the synthesis of the test command). The routing of seed 1 on
8ff9670 above, which is not kept as a record, placed 56,917 ``TRELLIS_COMB``
(68.0 %), 55,843 ``TRELLIS_FF`` (66.8 %), 149 ``DP16KD`` (71.6 %), 36
``MULT18X18D`` and 145 ``TRELLIS_IO``.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 34 16 8

   * - Check
     - Target
     - Figure
     - Run
     - Release run
   * - lint, both cell variants (Verilator, Icarus, slang)
     - no finding
     - both variants pass
     - test command, clean checkout of 1f1bf49
     - no
   * - self-tests of the project's checks
     - every check fails on its bad input
     - all pass as they must
     - test command, clean checkout of 1f1bf49
     - no
   * - clocks in the synthesized netlist (``tools/clock_plan.py``)
     - exactly the 7 clocks of the clock plan
     - 7 clocks
     - synthesis in the test command, clean checkout of 1f1bf49
     - no
   * - top-level testbench against the model
     - every case passes
     - 47 of 47 (36 design cases, one on the silicon cells, 10 self-tests)
     - README status, 49fa8cc
     - no
   * - line coverage of ``rtl/``
     - 90 %
     - 96.2 % (3,889 of 4,042 lines)
     - ``runs/coverage.md``, 49fa8cc
     - no
   * - four-state run after reset (Icarus)
     - no unknown control output after reset, both cell variants
     - passes on both variants
     - test command, clean checkout of 1f1bf49 (record of the check in
       ``runs/fourstate.md``)
     - no
   * - netlist smoke test
     - the smoke case passes on the synthesized netlist
     - ``generated_static_256x64`` passed, 6 records a channel
     - ``runs/netlist-smoke.md``, 5ec21f6
     - no
   * - full-length lane rate at 1920 x 1080
     - 10 pictures a second a lane (5.0 M core cycles)
     - 27.4 to 28.3 pictures a second, 1.76 to 1.87 M cycles, six sequence
       cases passed
     - ``runs/full-length.md``, launch 4, 114089b
     - no
   * - full-length bus efficiency
     - 56.8 % (61.7 % for the 4.0 M aim)
     - 89.43 % mean, 86.27 % lowest steady window
     - ``runs/full-length.md``, launch 4, 114089b
     - no
   * - ring fill and pause (``full_ring``, board cells)
     - pause at a picture boundary when full, gap marked, no picture lost
       while the ring has room
     - pause at count 21, resume at count 24, missed count 3 in the resumed
       record, every record matching the model
     - ``runs/full-length.md``, launch 8, 5655f92
     - no
   * - ring protocol model check (``make model``)
     - no error within 300 s a run, every planted fault caught
     - four clean runs in 4 min 58 s, all ten planted faults caught
     - ``runs/model.md``, e728ee1
     - no
   * - planted fault table (``tools/faults.py --check``)
     - at least three live faults caught, one in constraints or flow
     - 6 rows: F3 (constraint), F5 and F6 caught, F1, F2 and F4 shown
       equivalent
     - test command, clean checkout of 1f1bf49
     - no
   * - bitstream packs (``make bitstream``)
     - ``ecppack`` succeeds on the committed seed
     - 2,273,107 bytes in 2 s, with the ``ecppack`` command of the target
       run by hand
     - seed 1 routed on 8ff9670, not kept as a run record
     - no
   * - second routing of the committed seed
     - the same bitstream
     - not run
     - none
     - no

The full-length runs were not repeated on 49fa8cc. Its two-flop valid flag
was run through the 47 top-level cases, the memory unit tests, the
four-state run and the coverage cases (``runs/pnr-8.md``). The netlist smoke
test has not been run on a netlist later than 5ec21f6. The known issues of
the README list every target above that is not met and every check that was
not run.
