Lane
~~~~

A lane (``paff_lane``) analyzes the pictures of one channel. It contains the
lane controller, the picture reader, the decimating filter with its staging
buffer, the decimated writer, the search unit, the intra estimator and the cost
unit with the result buffer. The channel registers (``paff_channel_registers``)
sit beside the lane and hold its settings. Every lane port is in the core
domain.

Lane ports
^^^^^^^^^^

``paff_lane`` has the parameters ``CHANNEL`` (0 to 2), ``RANGE_X``,
``RANGE_FRAME_Y`` and ``RANGE_FIELD_Y``. The three memory requesters use the
signals of the memory requester interface with the prefixes ``full_``
(full-resolution reader, read signals only), ``decimated_`` (decimated writer,
write signals only) and ``reference_`` (reference reader, read signals only).
The picture interface and the result stream use the names of their sections
unchanged.

==================================  ====  =====  ===================================================
Port                                Dir   Width  Meaning
==================================  ====  =====  ===================================================
``clk``                             in    1      core clock
``rst_n``                           in    1      core reset
``lane_enable``                     in    1      ``LANE_CONTROL`` bit 0, pictures are taken while 1
``memory_in_reset``                 in    1      memory domain in reset, synchronized to the core
``pending_h_taps``                  in    32     pending horizontal taps, tap 0 in bits 7:0
``pending_v_taps``                  in    32     pending vertical taps
``pending_lambda``                  in    8      pending ``lambda``
``pending_weights``                 in    32     pending ``w_frame`` (15:0) and ``w_field`` (31:16)
``pending_set_number``              in    16     pending set number
``picture_*``, ``release_*``        \-    \-     picture interface
``full_read_*``                     \-    \-     full-resolution reader
``decimated_write_*``               \-    \-     decimated writer, with ``decimated_write_done``
``reference_read_*``                \-    \-     reference reader, driven by the search unit
``record_*``                        \-    \-     result stream to the result mover
``trace_vector``                    out   72     trace vector
``reference_valid``                 out   1      reference-valid flag
``busy``                            out   1      a picture is being analyzed
``stalled``                         out   1      a result buffer write is held
``last_cycles``                     out   32     lane cycles of the last recorded picture
``record_count``                    out   32     records completed since the core reset
``active_set_number``               out   16     set number of the active settings
==================================  ====  =====  ===================================================

Channel register ports
^^^^^^^^^^^^^^^^^^^^^^

``paff_channel_registers`` has the parameter ``CHANNEL`` and decodes the block
at ``0x0100 + 0x40 CHANNEL``. Besides ``clk``, ``rst_n`` and the register bus
slave signals (``bus_*``) it has these ports.

==========================  ====  =====  ===========================================================
Port                        Dir   Width  Meaning
==========================  ====  =====  ===========================================================
``port_enable``             out   1      ``PORT_CONTROL`` bit 0
``port_width``              out   11     ``PORT_FORMAT`` bits 10:0 (``W``)
``port_field_lines``        out   11     ``PORT_FORMAT`` bits 26:16 (``H / 2``)
``ring_resume``             out   5      ``RING_RESUME``
``port_status``             in    4      ``PORT_STATUS`` bits 3:0
``port_picture_count``      in    32     ``PICTURE_COUNT``
``missed_total``            in    32     ``MISSED_TOTAL``
``ring_committed``          in    5      ``RING_STATUS`` bits 4:0
``ring_free``               in    5      ``RING_STATUS`` bits 12:8
``memory_in_reset``         in    1      memory domain in reset, synchronized to the core
``lane_enable``             out   1      to the lane
``pending_h_taps``          out   32     pending set, to the lane
``pending_v_taps``          out   32
``pending_lambda``          out   8
``pending_weights``         out   32
``pending_set_number``      out   16
``active_set_number``       in    16     from the lane
``lane_reference_valid``    in    1      from the lane (``reference_valid``)
``lane_busy``               in    1      from the lane (``busy``)
``lane_stalled``            in    1      from the lane (``stalled``)
``lane_cycles``             in    32     from the lane (``last_cycles``)
``lane_record_count``       in    32     from the lane (``record_count``)
==========================  ====  =====  ===========================================================

The port format and the ring resume level are plain register outputs. The port
takes them into its own domain through its held transfer.
