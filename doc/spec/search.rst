Search unit
~~~~~~~~~~~

The search unit (``paff_search``) holds the reference loader, the reference
window and the frame and field-pair matchers of one lane. It takes the regions
of the current decimated picture from the front end, reads the reference
decimated picture from SDRAM through the lane's reference reader, and returns
the inter costs and winning vectors of the four blocks of every region to the
cost unit, in region order.

Search unit ports
^^^^^^^^^^^^^^^^^

``paff_search`` has the parameters ``RANGE_X``, ``RANGE_FRAME_Y`` and
``RANGE_FIELD_Y``. ``RANGE_X`` must be 8, ``RANGE_FRAME_Y`` must be
``2 RANGE_FIELD_Y``, and ``RANGE_FIELD_Y`` must be 4 (R1) or 6 (R2). Other
values stop elaboration. The reference reader, the region stream and the
search result use the signals of their sections, the reader with the prefix
``reference_`` as on the lane.

====================================  ====  =====  ==========================================================
Port                                  Dir   Width  Meaning
====================================  ====  =====  ==========================================================
``clk``                               in    1      core clock
``rst_n``                             in    1      core reset
``start``                             in    1      one-cycle pulse, a picture starts (taken only while ``idle``)
``regions_per_band``                  in    8      ``Wd / 8``, 16 to 120, sampled with ``start``
``bands``                             in    6      ``Hp / 16``, 2 to 34, sampled with ``start``
``reference_base``                    in    25     word address of decimated buffer ``1 - d``, sampled with ``start``
``lambda``                            in    8      active ``lambda``, sampled with ``start``
``idle``                              out   1      no picture in progress (1 after reset)
``done``                              out   1      one-cycle pulse when the picture's last result is taken
``reference_read_request_valid``      out   1      reference reader, read burst requested
``reference_read_request_ready``      in    1      request taken
``reference_read_address``            out   25     first word
``reference_read_words``              out   7      always 64
``reference_read_data_valid``         in    1      one word of the oldest open burst
``reference_read_data_ready``         out   1      word taken
``reference_read_data``               in    32     the word
``region_valid``                      in    1      region stream beat valid
``region_ready``                      out   1      the search unit takes the beat
``region_row``                        in    64     eight pixels of one region row
``region_first``                      in    1      first beat of a region
``region_last``                       in    1      last beat of a region
``region_x``                          in    8      ``rx``
``region_y``                          in    6      ``by``
``region_final``                      in    1      the picture's last region
``search_valid``                      out   1      search result valid
``search_ready``                      in    1      taken by the cost unit
``search_cost``                       out   64     inter costs of U, L, T, B
``search_vector``                     out   64     winners of U, L, T, B
``trace_step``                        out   6      search step of the region being read
``trace_state``                       out   5      matcher state for the trace vector
====================================  ====  =====  ==========================================================

A region beat is taken in every cycle where ``region_valid`` and
``region_ready`` are both high. ``region_ready`` does not depend on
``region_valid``, so the lane can qualify each consumer's ``region_valid`` with
the other consumer's ``region_ready``. The unit counts regions itself and uses
``region_x``, ``region_y`` and ``region_final`` only for checks in simulation.
