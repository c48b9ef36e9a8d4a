The memory subsystem (``paff_memory``) contains the SDRAM PHY and controller,
the bridge arbiter with its 13 requesters, the three channel rings with their
capture writers, the debug port and the bus efficiency counters. The
controller, the arbiter, the capture writers and the slot tables run in the
memory domain. Every lane-side interface, the picture interfaces, the channel
register fields and the register bus slave are in the core domain, and every
signal between the two domains passes through a library crossing cell inside
``paff_memory``.        

Ports
~~~~~

Signals marked ``[c]`` are per channel (lane), packed as ``[2:0]`` arrays with
channel 0 in the lowest element. The requester signals follow the memory
requester table of the internal interfaces and the picture signals the picture
interface table.

================================  =====  ====  ======  ==============================================================
Port                              Width  Dir   Domain  Function
================================  =====  ====  ======  ==============================================================
``memory_clk``                    1      in            125 MHz memory clock
``memory_rst_n``                  1      in    memory  memory domain reset, released synchronously
``core_clk``                      1      in            50 MHz core clock
``core_rst_n``                    1      in    core    core domain reset, released synchronously
``sdram_clk``                     1      out   pad     forwarded memory clock
``sdram_cke``                     1      out   pad
``sdram_cs_n``                    1      out   pad
``sdram_ras_n``                   1      out   pad
``sdram_cas_n``                   1      out   pad
``sdram_we_n``                    1      out   pad
``sdram_ba``                      2      out   pad
``sdram_a``                       13     out   pad
``sdram_dqm``                     4      out   pad
``sdram_dq``                      32     io    pad
``capture_read_enable[c]``        1      out   memory  capture FIFO read enable
``capture_read_data[c]``          36     in    memory  capture FIFO word, tag in bits 35:32
``capture_read_empty[c]``         1      in    memory  capture FIFO empty
``capture_stop[c]``               1      in    memory  pixel clock of port ``c`` seen stopped by its clock monitor
``full_read_*[c]``                             core    full-resolution reader (read signals of the requester table)
``reference_read_*[c]``                        core    reference reader (read signals of the requester table)
``decimated_write_*[c]``                       core    decimated writer (write signals of the requester table)
``picture_*[c]``                               core    picture interface of lane ``c``
``release_*[c]``                               core    picture interface of lane ``c``
``ring_resume[c]``                5      in    core    ``RING_RESUME`` register field
``ring_committed[c]``             5      out   core    committed slots (``RING_STATUS`` 4:0)
``ring_free[c]``                  5      out   core    free slots (``RING_STATUS`` 12:8)
``ring_paused[c]``                1      out   core    capture paused by a full ring (``PORT_STATUS`` bit 3)
``missed_total[c]``               32     out   core    ``MISSED_TOTAL``
``memory_ready``                  1      out   core    the memory domain is out of reset
``bus_request``                   1      in    core    register bus (see the register bus table)
``bus_write``                     1      in    core
``bus_address``                   16     in    core
``bus_write_data``                32     in    core
``bus_claim``                     1      out   core
``bus_answer``                    1      out   core
``bus_read_data``                 32     out   core
``bus_error``                     1      out   core
================================  =====  ====  ======  ==============================================================

The register bus slave claims ``BUS_CYCLES``, ``BUS_DATA_CYCLES`` and
``BUS_WINDOW`` (0x0008 to 0x000A) and the debug port registers (0x0300 to
0x0303). The channel register block answers ``RING_STATUS`` with status 3 while
``memory_ready`` is low, and a lane treats a low ``memory_ready`` as a memory
reset (it aborts its picture and clears reference-valid).

``ring_committed``, ``ring_free``, ``ring_paused`` and ``missed_total`` are
snapshots of the memory-side slot tables, carried through a handshake and
renewed every few core cycles. They hold their last value while the memory
domain is in reset and return to zero when it restarts.
