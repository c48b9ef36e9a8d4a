The test sequences are synthetic interlaced video. Each case file in
``tests/cases`` names a picture size, a scene, a seed and the source events,
and ``tools/seqgen.py`` renders the source pictures from it and works out which
of them a correct device records. The bit-exact model (``paff_model``) reads
the same case file and the rendered pictures and writes the expected records,
which the testbench compares with the records the device sends.

Scenes
~~~~~~

A scene is built from a random texture, smoothed over three pixels and shaded
in blocks of 32 x 32, so that every 8 x 8 block of the decimated picture has a
clear best match. The two fields of source picture ``k`` are sampled at field
times ``2k`` (field 1, even frame rows) and ``2k + 1`` (field 2, odd rows),
1/60 s apart. Motion is given in full-resolution pixels per field time.

=============================  ===============================================================
Scene                          Content
=============================  ===============================================================
``static``                     the texture, still
``vertical SPEED``             the texture moving down by ``SPEED`` rows per field
                               (negative moves up)
``pan SPEED [ACCEL]``          the texture moving right, ``SPEED n + ACCEL n (n - 1) / 2``
                               columns at field time ``n``
``cut PICTURE FIELD``          a still texture, replaced by a second one from field
                               ``FIELD`` of picture ``PICTURE`` on
``edges SPEED``                ``vertical SPEED`` with fixed levels of 40 to 90 added to
                               the top and bottom eight frame rows, alternating in sign
                               from row to row
``diagonal DOWN RIGHT``        the texture moving down by ``DOWN`` rows and right by
                               ``RIGHT`` columns per field
``fields LINES OFFSET``        both fields of picture ``k`` taken from one instant, the
                               texture moved down by ``LINES k`` rows and field 2 by
                               ``OFFSET`` rows more
=============================  ===============================================================

Vertical speeds of 3, 7 and -5 rows per field let field blocks match exactly
in the opposite-parity reference field while no frame vector matches exactly,
so they favor field pairs. Even speeds, a speed of -1 and a pan at constant
speed match exactly in both structures, so the two sums differ only through the
edge bands and the decision can go either way. Equal sums give frame coding.
A pan whose speed changes from field to field (``ACCEL`` not 0) changes the
comb between pictures, so only field blocks match. A cut between the two fields
of a picture gives that picture a strong field-pair decision.

A sequence that only R2 can follow moves by 18 to 24 captured lines a
picture, which is 9 to 12 decimated frame rows, beyond R1's frame range of 8
and within R2's 12. The horizontal range is 8 decimated columns in both builds,
so no pan is R2-only, and a diagonal scene keeps within 8 columns a field.
``fields`` displaces the two fields of a picture against each other, so that
the best field-block match lies at 5 or 6 field rows, beyond R1's field range
of 4, while the frame structure wins within R1's range.

Vertical motion moves content across the top and bottom bands, where rows
above and below the picture are clamped in each structure (see Block search).
The ``edges`` scene makes frame rows 0 and 1 and the last two rows differ
strongly. Exchanging the field clamp for the frame clamp in the model changes
between 54 and 120 region costs over the records of every short ``vertical``,
``edges`` and ``source_clock`` case, all of them in the first and last bands.

Case file
~~~~~~~~~

A case file is plain text with one ``key value...`` entry per line. A ``#``
starts a comment, and blank lines are ignored. Values are decimal integers
unless shown otherwise. The file name without ``.case`` is the case name.

==========================================  ========  ==========================================================
Line                                        Required  Meaning
==========================================  ========  ==========================================================
``size W H``                                yes       picture size, rules of Captured picture
``pictures N``                              yes       number of source pictures, 0 to ``N - 1``
``scene NAME VALUES...``                    yes       one of the scenes above
``seed S``                                  no        texture seed, 0 to 2^31 - 1, 1 when absent
``h_taps T0 T1 T2 T3``                      no        horizontal kernel, -128 to 127
``v_taps T0 T1 T2 T3``                      no        vertical kernel, -128 to 127
``lambda L``                                no        0 to 255
``weights W_FRAME W_FIELD``                 no        0 to 65535 each
``loss PICTURE FIELD LINE MODE``            no        the source goes away, ``MODE`` is ``clock`` or ``sync``
``return PICTURE start``                    no        the source comes back at the start of ``PICTURE``
``return PICTURE FIELD LINE``               no        the source comes back inside ``PICTURE``
``range R2``                                no        the case is R2-only, its scene must move 18 to 24 lines a
                                                      picture
``decision R1|R2 frame|field``              no        the decision that the model must give on every picture
                                                      with a reference at that range
``clamp first|last``                        no        with ``range R2``, at least one R2 winner of the first or
                                                      last band reads a row that only R2 reaches
==========================================  ========  ==========================================================

Settings that a case does not name keep their reset values. When a case
contains any of the four settings lines, the testbench writes the whole set to
the shadow registers and commits it once before it enables the port, so every
record of the case carries set number 1. Otherwise nothing is committed and the
set number is 0.

The generator checks the motion of a ``range R2`` case. The testbench checks
such a case against the model at R2 on any build, and fails it when the
model's R1 and R2 records of a picture with a reference are equal, so an R1
build fails every R2-only case. The ``decision`` and ``clamp`` lines are
checked on the model's records before the device runs. The model tool does not
read these three keys and stops on them, so the testbench gives the model a
copy of the case without them.

Source events
~~~~~~~~~~~~~

The source delivers pictures ``0`` to ``N - 1`` in order, starting with the
field-1 VSYNC of picture 0 after the port is enabled. Source events come in
pairs, a ``loss`` followed by a ``return``, in time order. A last ``loss``
without a ``return`` keeps the source away to the end. Time runs on while the
source is away, so the pictures between a loss and a return are never seen by
the port.

``FIELD`` is 1 or 2 and ``LINE`` counts the active lines of that field from 0.

* ``loss P F L`` stops the source in the horizontal blanking after ``L``
  active lines of field ``F`` of picture ``P``, so the field's VSYNC has been
  sent. ``L`` may be ``H / 2``, which stops it after the field's last line.
  ``loss P 2 H/2`` therefore stops the source between pictures ``P`` and
  ``P + 1`` without breaking either.
* In mode ``clock`` the pixel clock stops for longer than the clock monitor's
  limit. In mode ``sync`` the clock runs on with ``HSYNC``, ``VSYNC`` and
  ``DE`` held low.
* ``return P start`` resumes the source in the vertical blanking before the
  field-1 VSYNC of picture ``P``, with at least two whole lines of ``HSYNC``
  ahead of the edge, so that the port has measured the line period and
  classifies the edge as field 1.
* ``return P F L`` resumes the source in the horizontal blanking before active
  line ``L`` of field ``F`` of picture ``P``, after that field's VSYNC.

The generator runs the port rules of Video port over the resulting stream of
VSYNC edges, active lines and clock stops, and lists the pictures that a
correct device records with their picture count and missed count. A clock stop
aborts the open picture at once. A sync loss leaves it open until the next
VSYNC or a surplus line breaks it, and a field-1 VSYNC that breaks a picture
starts the next one on the same edge. The list assumes that the ring never
fills. A pair of events that would complete a picture from lines of two source
pictures is rejected with an error, because the device would record a picture
that the model cannot know.

Generated files
~~~~~~~~~~~~~~~

``tools/seqgen.py`` writes one directory per case, named after the case.

======================  ======================================================================
File                    Content
======================  ======================================================================
``pictures.raw``        every source picture, ``W * H`` bytes each in frame order, picture
                        ``k`` at byte ``k * W * H``, including the pictures the source never
                        sends
``analyzed.txt``        one line per record in order: source picture, picture count,
                        missed count, and a ``#`` comment line at the top
``expected.records``    the model's records, written only with ``--model``, at the range
                        of ``--release`` (2 unless told) and at R2 for a ``range R2``
                        case
======================  ======================================================================

.. code-block:: text

   python3 tools/seqgen.py --case tests/cases/vertical_256x64.case --out build/cases
   python3 tools/seqgen.py --all-short --out build/cases --model build/model/paff_model
   python3 tools/seqgen.py --all --out build/cases

``--all-short`` takes every case of at most 65,536 pixels a picture, and
``--all`` every case in ``tests/cases``. The generator needs Python 3 and
numpy.

Records file
~~~~~~~~~~~~

A records file holds records one after another, each as its length in bytes
(4 bytes, little-endian) followed by the record exactly as defined in Result
record, which is the payload of a result record packet. The model writes its
cycle count field as 0.

Model tool
~~~~~~~~~~

.. code-block:: text

   paff_model --case FILE --pictures DIR [--out FILE] [--compare DEVICE_RECORDS]
              [--channel N] [--release 1|2] [--region RECORD RX BY]
   paff_model --expected FILE --compare DEVICE_RECORDS

The model takes the pictures listed in ``analyzed.txt`` in order, through one
lane that starts from reset, for channel 0 and the R2 ranges unless told
otherwise, so the records of an R1 build need ``--release 1``. ``--compare``
checks the device's records against the model's, one record after the other.
It reports the first record that differs, with the first differing field or
region and the number of differing regions, and then prints the model's
detail of that region. It also fails on a record that does
not parse, and when the device sent fewer or more records. The cycle count is
not compared. ``--region`` prints one region of one record (counted from 0):
the predictor, winner, inter cost split into SAD and vector cost, and intra
cost of each block. The tool exits with 0 when every record matches, 1 on a
mismatch and 2 on bad input.

The model's unit tests run with ``make -C model test``, which ends with a line
``N passed, N failed`` and fails when any test fails.

Cases
~~~~~

==============================  ====================================================================
Case                            Covers
==============================  ====================================================================
``static_256x64``               still picture, zero costs once a reference exists
``vertical_256x64``             motion of 3 rows per field, field pairs, row clamps in both bands
``vertical_384x96``             motion of -5 rows per field, bottom-field vectors at ``dyf = 4``
``pan_384x96``                  accelerating pan, field pairs
``settings_256x64``             constant pan with sharpening kernels that clip, ``lambda`` 2 and
                                weights 256 and 250
``cut_256x64``                  cut between the fields of picture 3
``cut_384x96``                  cut at the start of picture 2
``edges_256x64``                ``edges 3``, row clamps at the top and bottom
``edges_384x96``                ``edges -3``, the middle band unclamped
``edges_256x72``                ``edges 2``, 12 padding rows in the last band
``source_clock_256x64``         clock stop inside picture 2 and return inside picture 4, clock
                                stop between pictures 7 and 8
``source_sync_384x96``          sync loss inside picture 3 ended by the field-1 VSYNC of picture
                                5, sync loss right after the VSYNC of picture 7
``*_1920x1080``                 static, vertical, pan, cut, edges and source events at full size
``r2_vertical_256x64``          18 lines a picture down, one row beyond R1's frame range
``r2_vertical_384x96``          24 lines a picture up, the whole R2 frame range
``r2_diagonal_256x64``          20 lines up and 16 columns right a picture
``r2_diagonal_384x96``          22 lines down and 10 columns left a picture
``r2_edges_256x64``             ``edges -11``, rows that only R2 reaches in the first and last bands
``r2_edges_384x96``             ``edges 11``, rows that only R2 reaches in the first band
``r2_fields_256x64``            ``fields 22 3``, field pairs at R2 (T at ``dyf = -5``, B at -6) and
                                frame coding at R1
``r2_fields_384x96``            ``fields -22 3``, the same upwards (T at +6, B at +5)
``r2_diagonal_1920x1080``       24 lines up and 16 columns right a picture, at full size
``r2_edges_1920x1080``          ``edges 12`` moving 24 lines down, distinct top and bottom rows, at
                                full size
==============================  ====================================================================

The ten ``r2_`` cases carry ``range R2``. The top-level cases of the eight
short ones are ``generated_r2_*``, and the two at full size run in the
full-length runs as ``full_r2_diagonal`` and ``full_r2_edges``.

Expected lists of recorded pictures (source, picture count, missed):

==========================  =========================================================
Case                        Recorded
==========================  =========================================================
``source_clock_256x64``     0 0 0, 1 1 0, 5 3 1, 6 4 0, 7 5 0, 8 6 0, 9 7 0
``source_sync_384x96``      0 0 0, 1 1 0, 2 2 0, 5 4 1, 6 5 0, 8 7 1, 9 8 0
``source_1920x1080``        0 0 0, 1 1 0, 3 3 1, 6 5 1, 7 6 0
==========================  =========================================================
