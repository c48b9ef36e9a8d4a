Sign-off
========

A release is signed off from the runs of ``make release`` on a clean
checkout, which writes its figures into ``runs/release-<name>.md``. Release
2.0 is commit edade3c, whose release run passed every step on 2026-12-24
(``runs/release-2.0.md``). Its default build is R2, which searches +/-12
frame rows and +/-6 field rows per reference field, and ``VERSION`` reads
0x00020002. Each row names the run of its figure, and the last column says
whether the figure comes from the release run. Every target of this table
is met. Release 1.0 (commit 0835771, R1) keeps its record in
``runs/release-1.0.md``.

Clocks
------

Each cell gives the frequency reached and the setup slack on one seed of
the release run, routed without ``--timing-allow-fail``. All four seeds met
every check, and a second run of seed 1 gave the same figures and an
identical bitstream. ``make seeds`` on the same sources at 9ddb4d7 gave the
same figures (run I of ``runs/pnr-12.md``).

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
     - 72.76 MHz, 6.26 ns
     - 77.01 MHz, 7.01 ns
     - 69.38 MHz, 5.59 ns
     - 73.69 MHz, 6.43 ns
     - yes
   * - memory
     - 125 MHz
     - 145.92 MHz, 1.15 ns
     - 149.72 MHz, 1.32 ns
     - 140.41 MHz, 0.88 ns
     - 127.39 MHz, 0.15 ns
     - yes
   * - pixel 0
     - 74.25 MHz
     - 100.04 MHz, 3.47 ns
     - 93.98 MHz, 2.83 ns
     - 105.29 MHz, 3.97 ns
     - 101.81 MHz, 3.65 ns
     - yes
   * - pixel 1
     - 74.25 MHz
     - 104.42 MHz, 3.89 ns
     - 103.16 MHz, 3.77 ns
     - 116.17 MHz, 4.86 ns
     - 99.30 MHz, 3.40 ns
     - yes
   * - pixel 2
     - 74.25 MHz
     - 109.49 MHz, 4.34 ns
     - 102.52 MHz, 3.71 ns
     - 100.96 MHz, 3.56 ns
     - 104.21 MHz, 3.87 ns
     - yes
   * - fifo
     - 60 MHz
     - 91.27 MHz, 5.71 ns
     - 95.27 MHz, 6.17 ns
     - 95.90 MHz, 6.24 ns
     - 93.63 MHz, 5.99 ns
     - yes
   * - reference
     - 25 MHz
     - 191.64 MHz, 34.78 ns
     - 208.94 MHz, 35.21 ns
     - 204.00 MHz, 35.10 ns
     - 205.13 MHz, 35.12 ns
     - yes
   * - hold
     - no violation
     - none
     - none
     - none
     - none
     - yes

Out of context the search unit reaches 109.79 to 117.98 MHz and the lane,
with its clock gates, 79.33 to 83.19 MHz on seeds 1 to 4 against 67 MHz
(``runs/ooc-search.md``). The memory subsystem reached 170.24 to 181.23 MHz
against 167 at 1b769a1 (``runs/ooc-memory.md``, run 65), and its RTL has
changed since only in the requester bridge's read data head register.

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
     - ``runs/release-2.0.md``, test command
     - yes
   * - routed crossing delays (``tools/crossings.py --report``)
     - longest delay and spread of each word below the smaller period (8.0,
       13.47, 16.67 ns)
     - 116 words on every seed, worst margins 2.02, 2.67, 2.85 and 2.19 ns,
       each on the memory drain synchronizer's one bit (5.98 ns against 8.0
       on seed 1)
     - ``runs/release-2.0.md``; the word named by the check of 0a95d76 on
       the same routed netlists (``runs/pnr-12.md``)
     - yes
   * - SDRAM budget (``tools/io_budget.py``)
     - every pin in its I/O register, setup and hold at the SDRAM and the
       read capture window of the memory section met
     - 57 pins, 1.90 ns of setup and 2.60 ns of hold margin, read delay 3.10
       to 4.70 ns in the window of 1.8 to 6.1 ns, on all four seeds
     - ``runs/release-2.0.md``
     - yes
   * - bridge outputs (``tools/io_budget.py``)
     - every pin in its I/O register, clock pin to output pin within 6.0 ns
     - 4.21 to 4.66 ns on the four seeds, within the 6.0 ns that leaves
       1.47 ns of setup margin at the bridge
     - ``runs/release-2.0.md``
     - yes
   * - bridge inputs (``tools/io_budget.py``)
     - an input delay of 127 taps at every bridge input, setup and hold
       margins positive at the device
     - 127 taps at all 10 inputs, 4.71 ns of setup and 0.24 ns of hold
       margin, on all four seeds
     - ``runs/release-2.0.md``
     - yes
   * - bridge input cells in simulation (``tests/cells/run.sh``)
     - every word taken at its own edge with the registers clocked 3.0 ns
       behind the clock pin, the cells without the delay caught
     - ``bridge_inputs_tb`` passes on the board cells
     - ``runs/release-2.0.md``, test command
     - yes
   * - video port budgets (``tools/io_budget.py``)
     - every sync, ``DE`` and luma pin in its I/O register on its own port
       clock, the others without a load, setup and hold margins positive for
       a falling-edge launch
     - 11 registered and 12 unloaded pins a port, 2.56 ns of setup and hold
       margin on all three ports, -3.30 ns of hold for a rising-edge launch,
       which is not supported, on all four seeds
     - ``runs/release-2.0.md``
     - yes
   * - oscillator figures (``tools/io_budget.py``)
     - the memory clock's tolerance and jitter inside the smallest SDRAM
       margin
     - 50 ppm (7.9996 to 8.0004 ns) and 0.2 ns against 1.30 ns
     - ``runs/release-2.0.md``
     - yes
   * - pins and I/O standards (``tools/pinplan.py --check``)
     - every port on one pin with the I/O type of the interface document
     - 145 pins, check passes
     - ``runs/release-2.0.md``, test command
     - yes

The budgets take the assumed figures of the board requirements document,
each marked there. nextpnr gives the global clock network a fixed delay and
no skew, so the routed design contributes the clock pin to its global
buffer, the registers' placement in the I/O cells and the fabric routes into
them.

Device use
----------

Placed figures of seed 1 in the release run. Synthesis gives 28,752 LUT4,
12,388 CCU2C, 56,150 flip-flops, 149 block RAMs and 36 multipliers.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 28 8

   * - Resource
     - Used
     - Device
     - Run
     - Release run
   * - LUT positions (``TRELLIS_COMB``)
     - 57,016 (68.2 %)
     - 83,640
     - ``runs/release-2.0.md``
     - yes
   * - flip-flops (``TRELLIS_FF``)
     - 55,968 (66.9 %)
     - 83,640
     - ``runs/release-2.0.md``
     - yes
   * - block RAMs (``DP16KD``)
     - 149 (71.6 %)
     - 208
     - ``runs/release-2.0.md``
     - yes
   * - multipliers (``MULT18X18D``)
     - 36 (23.1 %)
     - 156
     - ``runs/release-2.0.md``
     - yes
   * - I/O (``TRELLIS_IO``)
     - 145 (39.7 %)
     - 365 sites, 259 user I/O in the package
     - ``runs/release-2.0.md``
     - yes

Growth from R1 to R2
--------------------

Each lane's search unit and both matchers were counted in the R1 and the R2
build of the whole design by ``tools/growth.py``, in LUT4 (a CCU2C counted
as two) and block RAMs of the synthesized netlist, and in ``TRELLIS_COMB``
cells of the placed design, against the tenth that the requirements allow.
The R2 side is the release run's netlist and its routed seed 1, and the R1
side ``make RANGE=R1 synth`` of the same commit, placed on seed 1 with the
same floorplan. Every figure is within the tenth.

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 24 8

   * - Unit
     - LUT4, R1 to R2
     - Placed, R1 to R2
     - Run
     - Release run
   * - search unit, lanes 0, 1, 2
     - 9,190 to 9,197, 9,194 to 9,192, 9,146 to
       9,137 (-0.1 to +0.1 %)
     - 9,688 to 9,693, 9,690 to 9,690, 9,636 to
       9,629 (-0.1 to +0.1 %)
     - ``runs/growth.md``, at edade3c
     - R2 side yes
   * - frame matcher, each lane
     - 2,444 to 2,444 (0.0 %)
     - 2,540 to 2,540 (0.0 %)
     - ``runs/growth.md``, at edade3c
     - R2 side yes
   * - field-pair matcher, each lane
     - 2,444 to 2,444 (0.0 %)
     - 2,540 to 2,540 (0.0 %)
     - ``runs/growth.md``, at edade3c
     - R2 side yes
   * - block RAMs of a search unit
     - 20 to 20
     - 20 to 20
     - ``runs/growth.md``, at edade3c
     - R2 side yes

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
     - no finding on either cell variant, every check fails on its bad
       input, exactly 7 clocks
     - pass, 92 of 92 self-tests, 7 clocks
     - ``runs/release-2.0.md``, test command
     - yes
   * - reset tree (``tools/reset_tree.py``)
     - at most one LUT in front of a reset input, the memory domain
       synchronizer into synchronizers and clock monitors, 11 kept
       synchronizers
     - 12,685 flops with an asynchronous reset, 11 kept synchronizers, check
       passes
     - ``runs/release-2.0.md``, test command
     - yes
   * - top-level testbench against the model at R2
     - every case passes
     - 57 of 57 (every case of 1.0, 8 R2-only cases, the silicon smoke case,
       10 self-tests)
     - ``runs/release-2.0.md``, test command
     - yes
   * - R1 build at the top level (``make tb-r1``)
     - an R1 case passes on an R1 build, and an R2-only case fails there
       against the model at R2
     - ``generated_vertical_256x64`` passed, ``generated_r2_fields_256x64``
       failed as it must
     - ``runs/release-2.0.md``, test command
     - yes
   * - line coverage of ``rtl/``
     - 90 %
     - 96.4 % (4,049 of 4,202 lines)
     - ``runs/release-2.0.md``
     - yes
   * - four-state run after reset (Icarus)
     - no unknown control output after reset, both cell variants
     - passes on both variants, both plants caught
     - ``runs/release-2.0.md``
     - yes
   * - netlist smoke test
     - the smoke case passes on the synthesized netlist
     - ``generated_static_256x64`` passed, 6 records a channel, in 43 min
       with the netlist's build
     - ``runs/release-2.0.md``
     - yes
   * - full-length lane rate at 1920 x 1080
     - 10 pictures a second a lane (5.0 M core cycles)
     - 19.5 to 19.6 pictures a second a lane under full capture (2,548,087
       lane cycles and up, as derived), all eight cases passed
     - ``runs/release-2.0.md``
     - yes
   * - full-length bus figure
     - 56.8 % efficiency needed for 10 pictures a second
     - 73.54 to 73.82 % of the memory cycles move data in the sequence
       cases, 70.35 % in the lowest steady window, 60.77 % in ``full_ring``.
       The lanes wait on their search, so this is the load on the bus and a
       lower bound of the controller's efficiency
     - ``runs/release-2.0.md``
     - yes
   * - ring fill and pause (``full_ring``)
     - pause at a picture boundary when full, gap marked, no picture lost
       while the ring has room
     - pause at count 21, resume at 25, missed 4, as derived, every record
       matching the model, on the board cells (1,872.8 ms in 13,417 s on two
       threads) and on the silicon cells
     - ``runs/release-2.0.md``
     - yes
   * - ring protocol model check (``make model``)
     - no error within 300 s a run, every planted fault caught
     - four clean runs, 3 min 25 s; all ten planted faults caught on a
       clean clone of edade3c, outside the release run
     - ``runs/release-2.0.md``; ``runs/model.md``
     - clean runs yes, planted faults no
   * - planted fault table (``tools/faults.py --check``)
     - at least three live faults caught, one in constraints or flow
     - F3 (constraint), F5 and F6 caught, F1, F2 and F4 shown equivalent
     - ``runs/release-2.0.md``, test command
     - yes
   * - bitstream packs (``make bitstream``)
     - ``ecppack`` succeeds on a committed seed that met every check
     - 2,273,107 bytes from seed 1, SHA-256 ``79c748ee...7309``
     - ``runs/release-2.0.md``
     - yes
   * - second routing of the committed seed
     - the same bitstream
     - identical bitstreams from two routings of seed 1
     - ``runs/release-2.0.md``
     - yes

The release run does not run the planted faults of the Murphi models, the
out-of-context runs or the growth check, so their rows come from runs outside
it, each named in its row. The known issues of the README list
every weakness found, with its figure.
