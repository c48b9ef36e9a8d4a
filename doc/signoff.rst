Sign-off
========

A release is signed off from the runs of ``make release`` on a clean
checkout, which writes its figures into ``runs/release-<name>.md``
(``runs/release-1.0.md`` for release 1.0). Release 1.0
is commit 0835771, whose release run (launch 3 of ``runs/release-runs.md``)
passed every step on 2026-12-23. Its design is that of 63d3a2c. Each row
names the run of its figure, and the last column says whether the figure
comes from the release run. Every target of this table is met.

Clocks
------

Each cell gives the frequency reached and the setup slack on one seed of
the release run, routed without ``--timing-allow-fail``. All four seeds met
every check, and a second run of seed 1 gave the same figures and an
identical bitstream. ``make seeds`` at 63d3a2c gave the same figures
(``runs/pnr-10.md``).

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
     - 75.45 MHz, 6.75 ns
     - 62.96 MHz, 4.12 ns
     - 77.11 MHz, 7.03 ns
     - 74.22 MHz, 6.53 ns
     - yes
   * - memory
     - 125 MHz
     - 130.36 MHz, 0.33 ns
     - 140.27 MHz, 0.87 ns
     - 132.75 MHz, 0.47 ns
     - 140.49 MHz, 0.88 ns
     - yes
   * - pixel 0
     - 74.25 MHz
     - 94.35 MHz, 2.87 ns
     - 98.02 MHz, 3.27 ns
     - 91.33 MHz, 2.52 ns
     - 107.26 MHz, 4.15 ns
     - yes
   * - pixel 1
     - 74.25 MHz
     - 118.19 MHz, 5.01 ns
     - 107.53 MHz, 4.17 ns
     - 107.08 MHz, 4.13 ns
     - 109.19 MHz, 4.31 ns
     - yes
   * - pixel 2
     - 74.25 MHz
     - 91.74 MHz, 2.57 ns
     - 90.96 MHz, 2.47 ns
     - 95.14 MHz, 2.96 ns
     - 98.25 MHz, 3.29 ns
     - yes
   * - fifo
     - 60 MHz
     - 99.05 MHz, 6.57 ns
     - 86.24 MHz, 5.07 ns
     - 93.04 MHz, 5.92 ns
     - 92.92 MHz, 5.90 ns
     - yes
   * - reference
     - 25 MHz
     - 203.54 MHz, 35.09 ns
     - 204.67 MHz, 35.11 ns
     - 201.69 MHz, 35.04 ns
     - 217.58 MHz, 35.40 ns
     - yes
   * - hold
     - no violation
     - none
     - none
     - none
     - none
     - yes

In release launch 2 at 5bd5c14, seed 1 reached 119.95 MHz and seed 2
124.60 MHz on the memory clock, and seeds 3 and 4 were ended by the
90-minute limit in the static placer's strict legalisation
(``runs/release-runs.md``). Out of context the memory subsystem reaches
175.35, 181.23, 180.15 and 170.24 MHz against 167 on seeds 1 to 4 at
1b769a1 (``runs/ooc-memory.md``, run 65).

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
     - 1,533 bits, none outside a cell
     - ``runs/release-1.0.md``, test command
     - yes
   * - routed crossing delays (``tools/crossings.py --report``)
     - longest delay and spread of each word below the smaller period (8.0,
       13.47, 16.67 ns)
     - 116 words on every seed, worst margins 3.99, 4.66, 4.29 and 4.47 ns
     - ``runs/release-1.0.md``
     - yes
   * - SDRAM and bridge budgets (``tools/io_budget.py``)
     - every pin in its I/O register, the budgets of the memory and host
       link sections met
     - met on all four seeds, from the assumed figures of the board
       requirements document
     - ``runs/release-1.0.md``
     - yes
   * - video port budgets (``tools/io_budget.py``)
     - every sync, ``DE`` and luma pin in its I/O register on its own port
       clock, the others without a load, setup and hold margins positive for
       a falling-edge launch
     - 11 registered and 12 unloaded pins a port, 2.56 ns of setup and hold
       margin on all three ports from the assumed figures of the board
       requirements document, -3.30 ns of hold for a rising-edge launch
     - ``make seeds`` at 9ddb4d7, seeds 1 to 4 (run I, ``runs/pnr-12.md``)
     - no, added after the release
   * - bridge input delay and hold (``tools/io_budget.py``)
     - an input delay of 127 taps at every bridge input, setup and hold
       margins positive at the device
     - 127 taps at all 10 inputs, 4.71 ns of setup and 0.24 ns of hold margin
     - ``make seeds`` at 9ddb4d7, seeds 1 to 4
     - no, added after the release
   * - bridge input cells in simulation (``tests/cells/run.sh``)
     - every word taken at its own edge with the registers clocked 3.0 ns
       behind the clock pin, the cells without the delay caught
     - 200 of 200 words, the plain cells take 132 one edge early
     - ``tests/cells/run.sh`` at 0032ff8
     - no, added after the release
   * - oscillator figures (``tools/io_budget.py``)
     - the memory clock jitter inside the smallest SDRAM margin
     - 0.2 ns against 1.30 ns, from the assumed figures of the board
       requirements document
     - ``make seeds`` at 9ddb4d7, seeds 1 to 4
     - no, added after the release
   * - pins and I/O standards (``tools/pinplan.py --check``)
     - every port on one pin with the I/O type of the interface document
     - 145 pins, check passes
     - ``runs/release-1.0.md``, test command
     - yes

nextpnr gives the global clock network no delay, so the routed design
contributes only the registers' placement in the I/O cells and the fabric
routes into them.

Device use
----------

Placed figures of seed 1 in the release run. Synthesis gives 28,660 LUT4,
56,150 flip-flops, 149 block RAMs and 36 multipliers.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 28 8

   * - Resource
     - Used
     - Device
     - Run
     - Release run
   * - LUT positions (``TRELLIS_COMB``)
     - 56,902 (68.0 %)
     - 83,640
     - ``runs/release-1.0.md``
     - yes
   * - flip-flops (``TRELLIS_FF``)
     - 55,968 (66.9 %)
     - 83,640
     - ``runs/release-1.0.md``
     - yes
   * - block RAMs (``DP16KD``)
     - 149 (71.6 %)
     - 208
     - ``runs/release-1.0.md``
     - yes
   * - multipliers (``MULT18X18D``)
     - 36 (23.1 %)
     - 156
     - ``runs/release-1.0.md``
     - yes
   * - I/O (``TRELLIS_IO``)
     - 145 (39.7 %)
     - 365 sites, 259 user I/O in the package
     - ``runs/release-1.0.md``
     - yes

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
   * - lint, self-tests of the checks, clock plan
     - no finding, every check fails on its bad input, exactly 7 clocks
     - pass, 49 of 49 self-tests, 7 clocks
     - ``runs/release-1.0.md``, test command
     - yes
   * - reset tree (``tools/reset_tree.py``)
     - at most one LUT in front of a reset input, the memory domain
       synchronizer into synchronizers and clock monitors, 11 kept
       synchronizers
     - 12,685 flops with an asynchronous reset, check passes
     - synthesis step from the commit after 0835771, on the same netlist
     - no, added after the release
   * - top-level testbench against the model
     - every case passes
     - 48 of 48 (37 design cases, one on the silicon cells, 10 self-tests)
     - ``runs/release-1.0.md``, test command
     - yes
   * - line coverage of ``rtl/``
     - 90 %
     - 96.4 % (4,041 of 4,194 lines)
     - ``runs/release-1.0.md``
     - yes
   * - four-state run after reset (Icarus)
     - no unknown control output after reset, both cell variants
     - passes on both variants, both plants caught
     - ``runs/release-1.0.md``
     - yes
   * - netlist smoke test
     - the smoke case passes on the synthesized netlist
     - ``generated_static_256x64`` passed, 6 records a channel
     - ``runs/release-1.0.md``
     - yes
   * - full-length lane rate at 1920 x 1080
     - 10 pictures a second a lane (5.0 M core cycles)
     - 27.4 to 28.3 pictures a second under full capture, all eight cases
       passed
     - ``runs/release-1.0.md``
     - yes
   * - full-length bus efficiency
     - 56.8 % (61.7 % for the 4.0 M aim)
     - 89.45 % mean and 86.24 % lowest steady window in the sequence cases,
       62.42 % lowest in ``full_source``, 75.87 % lowest in ``full_ring``
     - ``runs/release-1.0.md``
     - yes
   * - ring fill and pause (``full_ring``)
     - pause at a picture boundary when full, gap marked, no picture lost
       while the ring has room
     - pause at count 21, resume at 24, missed 3, every record matching the
       model, on the board cells (1,547.8 ms in 9,372 s) and on the silicon
       cells
     - ``runs/release-1.0.md``
     - yes
   * - ring protocol model check (``make model``)
     - no error within 300 s a run, every planted fault caught
     - four clean runs, 2 min 48 s; all ten planted faults caught at
       17161f5, whose models are those of the release
     - ``runs/release-1.0.md``; ``runs/model.md``
     - clean runs yes, planted faults no
   * - planted fault table (``tools/faults.py --check``)
     - at least three live faults caught, one in constraints or flow
     - F3 (constraint), F5 and F6 caught, F1, F2 and F4 shown equivalent
     - ``runs/release-1.0.md``, test command
     - yes
   * - bitstream packs (``make bitstream``)
     - ``ecppack`` succeeds on a committed seed that met every check
     - 2,273,107 bytes from seed 1, SHA-256 ``d224a68b...8027``
     - ``runs/release-1.0.md``
     - yes
   * - second routing of the committed seed
     - the same bitstream
     - identical bitstreams from two routings of seed 1
     - ``runs/release-1.0.md``
     - yes

The release run does not run the planted faults of the Murphi models, the
out-of-context runs or anything of the second release. The known issues of
the README list every weakness found, with its figure.
