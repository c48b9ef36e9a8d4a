PAFF analyzer prototype interface
=================================

Top-level ports
---------------

The pin and bank of every port are given in the pin plan
(``doc/pinplan.rst``), generated with the constraints.

=======================  =====  ====  ===========  ===============================================
Port                     Width  Dir   I/O          Function
=======================  =====  ====  ===========  ===============================================
``clk_25m``              1      in    LVCMOS33     reference oscillator, on a GPLL input
``reset_n``              1      in    LVCMOS33     board reset, active low
``videoN_pclk``          1      in    LVCMOS18     pixel clock of port N (0 to 2), on a PCLK pin
``videoN_hsync``         1      in    LVCMOS18     line sync, active high
``videoN_vsync``         1      in    LVCMOS18     field sync, active high
``videoN_de``            1      in    LVCMOS18     active video
``videoN_y``             10     in    LVCMOS18     luma
``videoN_c``             10     in    LVCMOS18     chroma, registered and not used
``sdram_clk``            1      out   LVCMOS33     forwarded memory clock
``sdram_cke``            1      out   LVCMOS33
``sdram_cs_n``           1      out   LVCMOS33
``sdram_ras_n``          1      out   LVCMOS33
``sdram_cas_n``          1      out   LVCMOS33
``sdram_we_n``           1      out   LVCMOS33
``sdram_ba``             2      out   LVCMOS33
``sdram_a``              13     out   LVCMOS33
``sdram_dqm``            4      out   LVCMOS33
``sdram_dq``             32     io    LVCMOS33
``usb_clkout``           1      in    LVCMOS33     bridge FIFO clock, 60 MHz, on a PCLK pin
``usb_d``                8      io    LVCMOS33
``usb_rxf_n``            1      in    LVCMOS33     bridge has a byte for the device
``usb_txe_n``            1      in    LVCMOS33     bridge can take a byte
``usb_rd_n``             1      out   LVCMOS33
``usb_wr_n``             1      out   LVCMOS33
``usb_oe_n``             1      out   LVCMOS33
=======================  =====  ====  ===========  ===============================================

Registers
---------

The host reaches the registers through the host link with 16-bit word
addresses and 32-bit data. Bits not listed read as zero and are ignored on
write. Shadow settings act only after ``SETTINGS_COMMIT``. Port settings act at
the port's next field-1 start.

Global registers
~~~~~~~~~~~~~~~~

=======  ======================  ======  ===========  =========================================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  =========================================================
0x0000   ``ID``                  RO      0x50414646   ``PAFF`` in ASCII
0x0001   ``VERSION``             RO      0x00010000   release 1, search ranges R1
0x0002   ``RESET_COMMAND``       WO      0            bits 0 to 2 pixel0 to pixel2, 3 memory, 4 core, 5 fifo.
                                                      Handled by the host link receiver, answered after the
                                                      reset ends
0x0003   ``STATUS``              RO      0            0 PLL locked, 1 to 3 pixel clock present 0 to 2, 4 fifo
                                                      clock present, 8 to 13 reset in progress per domain in
                                                      ``RESET_COMMAND`` order
0x0004   ``SCRATCH``             RW      0            32 bits with no effect
0x0008   ``BUS_CYCLES``          RO      0            memory cycles in the last measurement window
0x0009   ``BUS_DATA_CYCLES``     RO      0            cycles of that window with a data word on the SDRAM bus
0x000A   ``BUS_WINDOW``          RW      0x00FFFFFF   window length in memory cycles. A write restarts the
                                                      window
=======  ======================  ======  ===========  =========================================================

Channel registers
~~~~~~~~~~~~~~~~~

Channel ``c`` (0 to 2) has its block at ``0x0100 + 0x40 c``. Port, ring and lane
registers are held in the core domain and answered from there.

======  ======================  ======  ===========  =========================================================
Offset  Name                    Access  Reset        Fields
======  ======================  ======  ===========  =========================================================
0x00    ``PORT_CONTROL``        RW      0            0 port enable
0x01    ``PORT_FORMAT``         RW      0x021C0780   10:0 ``W`` (1920), 26:16 lines per field ``H / 2`` (540)
0x02    ``RING_RESUME``         RW      2            4:0 free slots needed to resume after a pause, 1 to 21
0x03    ``PORT_STATUS``         RO      0            0 locked to the source, 1 pixel clock present, 2 capturing,
                                                     3 paused by a full ring
0x04    ``PICTURE_COUNT``       RO      0            port picture count
0x05    ``MISSED_TOTAL``        RO      0            pictures missed since the last memory reset
0x06    ``RING_STATUS``         RO      0            4:0 committed slots, 12:8 free slots. Status 3 while the
                                                     memory domain is in reset
0x08    ``H_TAPS``              RW      0x08181808   horizontal taps 0 to 3, signed, tap 0 in bits 7:0 (shadow)
0x09    ``V_TAPS``              RW      0x08181808   vertical taps, same layout (shadow)
0x0A    ``LAMBDA``              RW      4            7:0 lambda (shadow)
0x0B    ``WEIGHTS``             RW      0x01000100   15:0 ``w_frame``, 31:16 ``w_field`` (shadow)
0x0C    ``SETTINGS_COMMIT``     WO      0            any write makes the shadow set pending and increments
                                                     the set number
0x0D    ``SETTINGS_STATUS``     RO      0            15:0 pending set number, 31:16 active set number
0x0E    ``LANE_CONTROL``        RW      0            0 lane enable
0x0F    ``LANE_STATUS``         RO      0            0 reference valid, 1 analyzing a picture, 2 stalled on
                                                     the result buffer
0x10    ``LANE_CYCLES``         RO      0            cycle count of the last analyzed picture
0x11    ``RECORD_COUNT``        RO      0            records completed since the last core reset
======  ======================  ======  ===========  =========================================================

Trace registers
~~~~~~~~~~~~~~~

=======  ======================  ======  ===========  =========================================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  =========================================================
0x0200   ``TRACE_CONTROL``       RW      0            0 arm (write 1, reads 1 while armed), 2:1 lane, 7:4
                                                      trigger: 0 at once, 1 picture start, 2 source loss,
                                                      3 region index match
0x0201   ``TRACE_POSITION``      RW      0            12:0 samples kept before the trigger, 0 to 6,143
0x0202   ``TRACE_MATCH``         RW      0            11:0 region index for trigger 3
0x0203   ``TRACE_STATUS``        RO      0            0 armed, 1 triggered, 2 full, 3 uploading
=======  ======================  ======  ===========  =========================================================

Debug port
~~~~~~~~~~

=======  ======================  ======  ===========  =========================================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  =========================================================
0x0300   ``DEBUG_ADDRESS``       RW      0            26:2 SDRAM word address
0x0301   ``DEBUG_WRITE_DATA``    RW      0            data for the next debug write
0x0302   ``DEBUG_COMMAND``       WO      0            1 read one word, 2 write one word. The access is answered
                                                      when the SDRAM access has completed
0x0303   ``DEBUG_READ_DATA``     RO      0            data of the last debug read
=======  ======================  ======  ===========  =========================================================

Accesses to 0x0300 to 0x0303 and to ``RING_STATUS`` are answered with status 3
while the memory domain is in reset.

Host link
~~~~~~~~~

``LINK_STATUS`` at 0x0400 (RO) counts requests dropped on a CRC failure in bits
15:0 and packets closed as aborted in bits 31:16. ``RESULT_CONTROL`` at 0x0401
(RW, reset 3) enables result records in bit 0 and events in bit 1.
