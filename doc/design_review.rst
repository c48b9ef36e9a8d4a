Design review
=============

The plan was reviewed before design work by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins. Each row gives the
failing case found, its severity, the fix taken into the specification, and the
test or run that covers it. Where a covering run has not been made or has not
passed, the row says so and the README lists it as open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The read FIFO from memory into core steps its write pointer every 8 ns.
       A skew bound of one core period (20 ns) lets bits of two successive
       Gray pointers mix into a count that never existed, so a lane pops a
       word that was not written.
     - high
     - Every crossing bit's longest routed delay and the spread across a
       pointer or handshake word stay below the smaller period of the two
       domains (8.0, 13.47 and 16.67 ns).
     - ``tools/crossings.py`` lists every crossing bit from the netlist and bounds
       its routed delays on each routed seed. In CI it finds all 1,533
       crossing bits of the synthesized design inside library cells, and
       ``tests/checks/run.sh`` shows it failing on an unsynchronized capture
       and on a planted over-skewed crossing. The routed bound is checked on
       every full-size seed that routes without a timing error. In the
       release run of 2.0 all 116 words of every seed were within it, the
       worst by 2.02 ns (``runs/release-2.0.md``).
   * - 2
     - At band 0 and ``dyf = -4`` the frame tree reads row ``-7`` as frame row
       0 and the bottom-field tree as frame row 1, so one stored padding row
       cannot serve both structures. The last band has the same conflict below
       the picture.
     - medium
     - Columns are padded in the window, rows are clamped in each tree's own
       row select, per structure. The model applies the same rule.
     - Model tests ``row_clamp_band_0`` and ``row_clamp_last_band``, the search
       unit testbench at bands 0 and last, and the top-level cases
       ``generated_edges_*`` and ``generated_vertical_*`` against the model.
   * - 3
     - With one staged chunk the filter waits for the last region of a chunk to
       be taken before it can start the next, about 0.73 M idle cycles per
       picture in R2.
     - medium
     - Two chunks are staged in one EBR.
     - The lane testbench's 1920 x 1080 run gives 1,764,804 lane cycles against
       1,762,560 for the search alone in R1 (``runs/ooc-lane.md``). The
       full-length runs of the release run of 2.0 give 2,548,087 lane cycles
       and up in R2 against 2,545,920 for the search alone
       (``runs/release-2.0.md``).
   * - 4
     - A level reset bit for the fifo domain stops the PHY, so the packet that
       would clear it never arrives. A core reset bit resets the register that
       holds it and loses the answer.
     - high
     - The host link receiver passes reset commands to a self-timed reset
       controller that no command resets, and the write is answered after the
       reset ends. An access cut off by a reset is answered with an error by
       the side that stayed up.
     - ``tests/cells/clock_reset_tb.sv`` and the top-level cases ``reset_pixel``,
       ``reset_memory``, ``reset_core`` and ``reset_fifo``, each in mid-traffic
       and followed by an access right after the answer.
   * - 5
     - A port inside picture P sees a field-1 VSYNC, aborts P, and then hunts
       for the next one, so it loses picture P+1 whole.
     - medium
     - On a field-1 VSYNC break the port aborts P and starts P+1 on the same
       edge.
     - ``tests/cells/port_tb.sv`` (return exactly at a field-1 VSYNC, and a
       field-1 VSYNC inside a picture) and the top-level cases
       ``generated_source_clock_256x64``, ``generated_source_sync_384x96`` and
       ``ring_abort_restart``.
   * - 6
     - A read answer queued before a link cut is taken as the answer to the
       next read, and a write cut in half is dropped without an answer.
     - medium
     - Every access is answered, writes included, with its sequence number and
       address. The receiver resyncs from the byte after a failed sync.
     - Host unit testbench (cut in mid-read and mid-write, resync cases) and the
       top-level cases ``link_cut_read`` and ``link_cut_write``.
   * - 7
     - The core resets alone while a record packet is 6,000 bytes into its
       16,348. The later events and answers go out as payload of the old packet
       and are lost with its checksum.
     - medium
     - An abort mark travels through the crossing and the framer closes the
       open packet with an inverted CRC.
     - Host unit testbench (core reset in mid-record) and the top-level case
       ``core_reset_upload``.
   * - 8
     - After power-up the reference loader reads a decimated buffer that
       nothing has written, so every inter cost and the decision depend on
       SDRAM contents. A core reset also loses the buffer swap.
     - high
     - A reference-valid flag per lane, cleared by power-up, memory reset,
       core reset and a size change. Intra cost alone while it is clear,
       marked in the record, and the same in the model.
     - Model tests of reference-valid, the lane testbench's first picture and
       memory reset, and the first record of every top-level case, compared with
       the model.
   * - 9
     - Capture takes 186.6 of 350 MB/s, and three lanes move 9.74 MB per
       picture, so a picture takes 59.6 ms at 70 % efficiency and the lanes
       are limited by the bus, not by the search.
     - medium
     - Lane time is budgeted as the bus share. Ten pictures per second needs
       56.8 % efficiency and 4.0 M cycles needs 61.7 %. The controller's
       efficiency is derived for the burst mix.
     - The memory section derives 91.6 % for the burst mix, and the memory unit
       testbench requires 61.7 % on 1920 x 64 pictures. The full-length runs
       at 1920 x 1080 with all three ports capturing give 86.9 to 89.5 % and
       27.4 to 28.3 pictures per second a lane in R1 (``runs/full-length.md``).
       In R2 the lanes wait on their search, and the release run of 2.0 gives
       19.5 to 19.6 pictures per second a lane with 73.54 to 73.82 % of the
       memory cycles moving data (``runs/release-2.0.md``, row 26).

Second review
-------------

A second reading of the plan against the requirements found two more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 10
     - The source of port 1 is unplugged, so its pixel clock stops. A register
       access to the port that waits for a pixel-domain acknowledge is never
       answered, and with one access outstanding the host loses register
       control of every lane, reset commands included.
     - high
     - Port, ring and lane registers are held in the core domain and answered
       from there. Port settings reach the pixel domain through a held
       transfer that completes when the clock returns.
     - Top-level case ``stopped_clock_access``: accesses to a port whose pixel
       clock has stopped are answered.
   * - 11
     - The host changes a four-tap kernel while a lane runs. Each tap is its
       own USB access, so several chunks of one picture are filtered with a
       mix of old and new taps, and that picture is also the next one's
       reference. Neither record shows it.
     - medium
     - Kernels, lambda and weights are written to shadow registers and applied
       as one set by a commit write, at the lane's next picture start. The set
       travels with the picture through all units and its number is in the
       record.
     - Top-level cases ``settings_commit`` and ``generated_settings_256x64``:
       the record's set number tells which set applied and the model uses that
       set.

Reset and ring findings
-----------------------

Later work on the resets and the slot pipeline found four more cases, each
reproduced by a top-level case before its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - The board reset pin falls while a capture burst has a bank open. The
       memory domain resets with the SDRAM still clocked, and the new
       initialization waits 200 us before its first precharge, so the bank
       stays open past ``tRAS`` max (100 us). Only a reset by
       ``RESET_COMMAND`` closed the banks early.
     - high
     - The SDRAM controller keeps a flag, set at the end of its first
       initialization and cleared only by configuration, and every later
       initialization precharges all banks 130 cycles after the reset. A pin
       held longer than 96 us is row 23.
     - Top-level case ``reset_board`` and the memory unit testbench, both
       against SDRAM models that check ``tRAS`` max across ``CKE`` low. Both
       failed on the controller before the fix.
   * - 13
     - A request is waiting in the bridge when the board reset pin or a fifo
       reset is released. If the receiver read bytes while in reset, the
       request would be cut and never answered, and the specification did
       not say when a waiting request is read.
     - medium
     - Specified per port in Ports during a reset (reset section). The bridge
       strobes stay high in reset and the waiting bytes are read within 1 us
       after the pulse. The first access to a domain reset by command is the
       request after the answer, because a request completing while the
       command is outstanding is dropped.
     - Top-level cases ``reset_fifo`` and ``reset_board`` place the request
       in the bridge during the reset and bound the time of its first byte.
       ``reset_pixel``, ``reset_memory`` and ``reset_core`` send theirs right
       after the answer.
   * - 14
     - Capture is paused on a full ring and the core resets. The core's copy
       of the ring state restarts at zero, so the pause edge is reported a
       second time. A memory reset empties the ring and the falling pause
       flag is reported as a resume that no picture start granted.
     - medium
     - The core takes the first ring report after a core reset as the state
       without an event, and raises no pause or resume event while the SDRAM
       is not initialized. The host sees the pause once and no resume after
       a memory reset (interface document, Events).
     - Top-level case ``reset_paused`` and the checker rule that pause and
       resume events alternate. The case failed on the event logic before
       the fix.
   * - 15
     - Offers or reclaims of two channels leave the select stage of the slot
       pipeline in consecutive cycles. The descriptor read of the second one
       changes the memory output while the first is still in D, so the first
       offer carries the other channel's picture count.
     - high
     - The descriptor is taken from the output register of the block RAM
       (ring section, Slot pipeline), so D sees the read made for its own
       operation.
     - Top-level case ``ring_descriptor_behind``. It passes on the design and
       fails when the output register is removed in a copy.

Trace findings
--------------

The top-level trace cases found two more cases, each seen failing in its case
before the specification or the case was changed.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 16
     - The host resets the fifo domain while a trace dump is on the link. A
       host that reads by declared length takes the next 55 KB of answers and
       records as dump bytes, which took 17 ms of traffic in the case, so the
       reset answer and every access meanwhile time out. The result mover
       also reads the rest of the dump out for up to 1.23 ms after the reset,
       and an arming write in that time is ignored, which only
       ``TRACE_STATUS`` shows.
     - medium
     - The host drops a cut packet at the next sync that starts a whole
       packet with a good CRC (host link, Aborted packets). The trace section
       gives the time the rest of a cut dump takes, and the host arms again
       only once ``TRACE_STATUS`` bit 3 reads 0.
     - Top-level case ``trace_disarm``, with the host rule applied around the
       reset. The host model of the testbench still reads by declared length
       elsewhere (testbench README, Trace cases).
   * - 17
     - A core reset closes a dump on the link as aborted. The framer fills
       the dump out to its declared length (1.15 ms at the host's rate) before
       the answer to the reset, while the ports stop at the reset itself. A
       host that takes the answer as the time of the reset expects a record
       for a picture that started in between.
     - low
     - None in the design. The interface document already places the
       answer after the packet on the link. The case takes the reset as done
       once the request has been sent.
     - Top-level case ``trace_core_reset``, which failed on that picture
       while it took the answer as the reset time.

Verification gaps
-----------------

A reading of the verification against the requirements found five parts of
the design that no top-level case or run exercised. Each row names the cases
and checks that now cover it.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - Trace is armed on one lane while all three ports capture. Only the host
       unit testbench drove the trace unit (49.6 % of its lines), so a dump
       that stalls the other lanes, carries wrong costs or breaks the records
       around it would go unseen.
     - medium
     - Top-level trace cases on every lane, with every dump word checked
       against the model where the testbench can predict it.
     - Top-level cases ``trace_lanes_low``, ``trace_lanes_high``,
       ``trace_ring_full`` and ``trace_source_pulled``, with
       ``trace_disarm`` and ``trace_core_reset`` of rows 16 and 17. The
       trace unit reaches 130 of 131 lines (runs/coverage.md).
   * - 19
     - The arbiter RTL offers the lane requesters in turn and interlocks a
       channel one cycle longer than the checked pipeline model, so a
       counterexample of the RTL pipeline would not be found.
     - medium
     - The pipeline model follows the arbiter RTL cycle by cycle (ring
       section of the specification).
     - ``make model``, four clean runs and ten planted faults caught
       (runs/model.md). The trace of planted fault 5 is the top-level case
       ``ring_reset_unread``.
   * - 20
     - The lanes used no clock gate and no divider. The board conversion of
       both cells and the silicon cells inside a lane were never exercised,
       and a gated clock left in the board netlist would not be seen.
     - medium
     - Gates on the matchers, the intra estimator and the filter, the cost
       unit on the core clock divided by 4 (lane section of the
       specification).
     - ``tools/clock_plan.py`` on every synthesized netlist in CI, seen to
       fail on a planted gated clock. Lane testbench on both cell variants
       with identical records. Top-level case
       ``silicon_generated_static_256x64`` on the silicon cells.
   * - 21
     - The lane rate, the bus efficiency and the ring at 1920 x 1080 were
       derived but never simulated with the 1080i line and field timing on
       all three ports.
     - medium
     - Full-length cases of the top-level testbench (``make full``).
     - ``full_static``, ``full_vertical``, ``full_pan``, ``full_cut``,
       ``full_edges`` and ``full_source`` pass (runs/full-length.md).
       ``full_ring`` passes on the silicon cells, with the pause at count 21
       and the resume at count 24. Its run on the board cells is recorded in
       the same file. In the release run of 2.0 all eight cases pass on R2,
       ``full_ring`` on both cell variants (``runs/release-2.0.md``).
   * - 22
     - The routed SDRAM and bridge interfaces were never read against their
       timing budgets, so a pin whose register was left in the fabric would
       pass every timing report.
     - medium
     - A post-route dump of every I/O register and a check against the
       interface budgets, with the assumed figures marked.
     - ``tools/io_budget.py`` on every routed seed (runs/pnr-5.md), seen to
       fail on a fabric address register in its self-test. From 9ddb4d7 it
       also checks the video ports, the bridge inputs' input delay and the
       oscillator's figures, and every budget was met on all four seeds of
       the release run of 2.0 (``runs/release-2.0.md``).

Closure findings
----------------

Work on closing every seed and on the release found three more cases. The
reset entry changes the architecture of the memory reset, and its case was
run against the design before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 23
     - A supervisor holds the board reset pin low for 100 to 200 ms while
       capture bursts have banks open. The controller precharges only after
       the memory reset ends, so any hold over about 96 us leaves a bank open
       past ``tRAS`` max (100 us).
     - high
     - The memory reset is entered only after the SDRAM controller has
       drained: one PRECHARGE ALL once every bank timer has run out and
       nothing else, then its drained flag. The reset takes hold at most
       0.31 us after the pin falls, or after 64 reference cycles if the flag
       does not come (Memory reset entry, reset section). A lost PLL lock
       stops the memory clock and stays open.
     - Top-level case ``reset_board_long`` holds the pin for 250 us from
       mid-traffic with every lane busy and banks open, with the SDRAM model
       checking ``tRAS`` max and every command while the pin is low. It
       failed on the former controller with bank 1 open longer than ``tRAS``
       max. The controller testbench's drain trials catch four planted
       faults.
   * - 24
     - The top-level testbench built with ``--threads 4`` gives records that
       differ from run to run. The dual-port memory models passed their edge
       records between the write and read processes through blocking
       writes, and Verilator ordered the parts of the two processes freely,
       so a read of the word written one edge earlier was taken as a
       same-edge collision and read as X.
     - medium
     - Each port of the model keeps its last enabled edge in nonblocking
       writes, and the two records are compared combinationally. The
       synthesized cells are unchanged.
     - Five runs of ``generated_static_256x64`` on four threads give the
       same packets as one thread, as do five other cases compared on one,
       two and four threads. The cell testbench's same-edge read, now made
       on a written word, fails on both cell variants with the collision
       check removed.
   * - 25
     - A core reset starts between the arbiter's choice of a slot release
       and its stage S. The release crossing is flushed before S, and the
       simulation check that compares the released slot with the read
       pointer at S reports a wrong release where there is none.
     - low
     - The released slot is sampled from the release crossing when the
       release wins and carried to W in simulation only.
     - Memory unit case ``release-reset`` times the core reset into that
       window and passes, and the former check (plant
       ``release-check-at-s``) stops there.

Second release
--------------

The second release widens the vertical search of both matchers to R2. The
change was reviewed in the same way before design work, and three more cases
were found.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 26
     - The R2 lane rate and ring fill were taken from the search limit alone.
       At the requirements' 70 % bus efficiency three capturing ports leave
       54.5 MB/s a lane, 16.8 pictures per second, below both search limits
       (28.4 in R1, 19.6 in R2), so a ring fills in 1.6 s, not 2.0 s. The R1
       rates of 27.4 to 28.3 pictures per second measured at full length
       needed the bus at 86 to 89 %.
     - medium
     - A lane's rate is the lower of its search limit and its bus share,
       derived in both builds at 70 % and at the 86.24 % and 89.45 % measured
       in release 1.0, for a filling and for a full ring, with the fill time
       ``21 / (30 - r)`` s. The figures that the full-length cases must show
       in R2 are derived before the runs (Lane rate and ring fill, and
       Full-length figures, in Sizes and margins of the specification). The
       runs state their capture conditions and bus figures, and the
       testbench's SDRAM model checks ``tRCD``, ``tRP``, ``tRAS``, ``tWR``,
       ``tRFC`` and the CAS latency.
     - The R2 full-length runs (``make full``) with all three ports
       capturing: lane rate (19.6 pictures per second derived), lane cycles
       (2,548,087 and up), bus share (74.0 % derived), and the pause of
       ``full_ring`` at count 21, its resume at count 25 and 4 missed. The
       case asserts the pause count and that the resume follows the second
       freed slot, and the run record compares the rest with the derived
       figures. All eight cases passed at 417dd63 and again at 6a0b219,
       after the memory reset fix, with every figure as derived
       (``runs/full-length-r2.md``), and again in the release run of 2.0 at
       edade3c: 19.5 to 19.6 pictures per second, 2,548,087 lane cycles and
       up, 73.54 to 73.82 % of the bus, pause at 21, resume at 25, 4 missed
       (``runs/release-2.0.md``).
   * - 27
     - An R1 frame block with predictor (+8, +8) and candidate (-8, -8) has
       distance 32 and vector cost 8,160 at ``lambda`` 255, where the plan
       gave the field-block figures 24 and 6,120. A 5-bit distance wraps 32
       to 0 in the R1 build. The window table gave R1's reach as 33 rows,
       ``16 by - 8`` to ``16 by + 24``, against the 32 that the search reaches,
       and R2 fits its 40 rows only because ``dy = +13`` is skipped.
     - low
     - The widths table gives the frame-block extremes of both builds (32 and
       8,160 in R1, 40 and 10,200 in R2), with the distance in 6 bits and the
       vector cost in 14 in both, as the RTL holds them. The window table and
       the search chapter give R1 ``16 by - 8`` to ``16 by + 23`` (32 rows)
       and R2 ``16 by - 12`` to ``16 by + 27`` (40 rows), with the skipped
       frame offsets +9 and +13.
     - The search unit's corner case (``--content extreme``, ``lambda`` 255)
       in the normal run of both ranges, with the far corner that must win and
       a near candidate that must win against it. ``planted.sh`` plants the
       distance cut to 5 bits (``distance_width``, both ranges) and the vector
       cost cut to 13 bits (``vector_cost_width``, R2). The model test
       ``vector_cost_corners`` checks the same corners in both ranges. The
       window table agrees with the search chapter.
   * - 28
     - The plan's R2-only test motion was reachable by R1. The horizontal
       range is +/-8 in both builds, so no pan is R2-only, and 9 to 12
       captured lines a picture is 4.5 to 6 decimated frame rows, inside
       R1's +/-8. Such cases pass on an R1 build.
     - low
     - R2-only sequences move vertically or diagonally by 18 to 24 captured
       lines a picture, or displace the two fields so that the best field
       match lies at 5 or 6 field rows. The generator rejects a ``range R2``
       case outside that motion, and the model's R1 and R2 records must
       differ in every picture with a reference.
     - Top-level cases ``generated_r2_vertical_256x64``,
       ``generated_r2_vertical_384x96``, ``generated_r2_diagonal_256x64``,
       ``generated_r2_diagonal_384x96``, ``generated_r2_edges_256x64``,
       ``generated_r2_edges_384x96``, ``generated_r2_fields_256x64`` and
       ``generated_r2_fields_384x96``. The testbench asserts that the model's
       R1 and R2 records differ and checks the device against the model at
       R2, so each must fail on an R1 build, and each did
       (``runs/r2-only-on-r1.md``). ``make tb-r1`` repeats one of them in
       the test command.

Release 2.1
-----------

A reading of the release 2.1 plan against the requirements found five more
cases, one of them high.

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 30 32

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 29
     - The simulated device runs tens to a few hundred microseconds a second.
       An answer may wait lawfully 1.84 ms behind a trace dump or about
       200 us behind SDRAM initialization, seconds of wall time in
       simulation, so a wall-clock time-out sized for the device fires in
       probe, capture and trace, and one sized for simulation is of no use
       on the device.
     - high
     - The host program takes every time-out once, in fifo clock cycles
       (``--timeout-cycles``, 150,000 by default), and its transport counts
       them: in wall time on the device and in simulated fifo cycles on the
       simulated device (``doc/host.rst``).
     - ``tests/host``: a read sent as a full dump starts is answered 110,011
       cycles later without a time-out
       (``test_read_during_the_dump_is_answered_within_the_default_time_out``),
       a memory reset command is answered after 12,296 cycles
       (``test_memory_reset_is_answered_without_a_time_out``), and a stalled
       link ends the command with exit 3 after a count of simulated cycles
       (``test_stall_ends_the_command_after_the_stated_cycles``). The program
       declares a stall only after its third time-out (known issues).
   * - 30
     - The answer to ``SETTINGS_COMMIT`` is lost and the host sends the write
       again, so the pending set number rises by two. A resent memory
       ``RESET_COMMAND`` empties the rings again, and a resent trace arm gives
       a second dump.
     - medium
     - Only reads and writes of plain read-write registers are sent again.
       The register map marks every action write, and after a lost answer to
       one the program waits out the longest answer delay, reads the register
       that shows its effect and reports it, sending the write again only
       when no effect is seen.
     - ``tests/host/test_actions.py``: the simulated device drops the answer
       to each action write once, and the test sees one write on the link
       and one effect: one settings set, one ``LOAD MODE`` after the reset
       and one dump. ``make host-test-long`` plants a program that resends
       action writes, and all three cases fail on it.
   * - 31
     - The plan's memory clock fixes named two paths. Seeds 5 to 8 of the
       same netlist had never been read, and seeds 5, 6 and 7 of the 2.0
       netlist miss the memory clock outright (-0.13, -0.77 and -0.66 ns)
       through paths that neither fix touches.
     - medium
     - Every memory path within 0.5 ns on seeds 1 to 8 is listed first, with
       its cells, LUT levels and routing share (``tools/near_paths.py``),
       and each cause is removed. The timing check fails the memory clock
       below a floor of 0.5 ns, and ``make seeds SEEDS8=1
       ALL_SEEDS_MUST_MEET=1`` routes eight seeds.
     - ``runs/memory-paths-2.0.md`` lists 40 endpoints on seeds 4 to 7 of
       the 2.0 netlist in six causes, all 83 to 95 % routing, and run J
       there shows that holding the controller in its region moves the
       misses to the units around it. The floor's self-tests pass.
       ``runs/memory-paths-2.1.md`` routes the 2.1 netlist on eight seeds
       after each fix and lists the paths within the floor with the next
       fix; the result of its last routing is in the README status.
   * - 32
     - Testbench sources change at the falling edge and Verilator has no pin
       delays, so a falling-edge capture wired backwards passes every case
       and misses hold by 3.3 ns on a receiver that launches at the rising
       edge. A build parameter per edge leaves the falling-to-rising
       transfer unrouted, and a 45 % duty cycle with 0.2 ns of jitter leaves
       5.86 ns for it, not 6.73.
     - medium
     - Input DDR capture of each used video pin and a ``PORT_FORMAT`` bit,
       taken at the field-1 start, that picks the sample, so one routed
       design serves both receivers. The board requirements budget both,
       with the duty cycle and jitter.
     - ``tests/cells/port_edge_tb.sv`` (in ``make cells``): the port's input
       cells of both variants behind the clock pin by the assumed input
       delay, pins moving 0 and 2.5 ns after each launch edge, both settings
       against both receivers, passing on the matching setting and failing
       on the other, and failing on a plant that inverts the choice.
       ``tools/io_budget.py`` requires an input DDR cell with both samples
       used on every video pin and checks both receivers and the 5.86 ns
       hand-off, with self-tests in ``tests/checks/run.sh``. Top-level cases
       ``edge_switch`` and ``edge_sequence``. The routed check passed on
       every seed that met its clocks in the routings of the 2.1 netlist,
       2.56 ns of setup and hold margin for both receivers and 5.86 ns for
       the hand-off (``runs/memory-paths-2.1.md``, ``doc/board.rst``).
   * - 33
     - A lab player loops its sequence, so count 0 falls on an unknown
       picture, and once the ring is full some pictures are missed and each
       record after a gap takes the last analyzed picture as its reference.
       A picture-for-picture compare then differs at the first record or
       gap.
     - medium
     - ``compare`` places each record by its picture count and missed count,
       takes the offset from the first record (reference not valid) against
       the model's intra-only records, and runs the model on exactly the
       analyzed list.
     - ``tests/host/test_capture.py``
       (``test_looping_source_with_a_late_lane_pauses_and_compares``): a
       source looping from picture 3, its lane enabled late, pauses at count
       21 and resumes, and ``compare`` gives a match on 23 records.
