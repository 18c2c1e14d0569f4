Lines that close many contours
==============================

The requirements' throughput target asks that each 1024-pixel line finish within the sensor's
1,280-cycle line period with up to 64 label changes and 32 merges. The plan's budget now
defines the label changes as the new labels and unions of one row, as the reference model counts
them (``model/make_cases.py``, the per-row figure ``changes`` in each case's note).

The closed contours of a line are read after its row ends. The record path reads one every three
cycles until the result queue's room is committed, and then at the host's pace of one record
(8 words) every eight cycles. The 256 cycles left after a 1024-pixel row hold about 36 records,
so a line that closes more reported contours runs past its 1,280 cycles. Nothing bounds the
closings of a line by the label changes: a row of N new labels (N label changes, no union) whose
contours all end on the next line makes that next line close N. Every N from 37 to 64 is inside
the budget, and each N measured there (37, 40, 48 and 64) overran.

Measurements
------------

A probe bench outside the repository, on the RTL of 23f1149 with a ready host and a 1,280-cycle
line period, a row of N single bright pixels 8 apart in the middle of a frame:

.. list-table::
   :header-rows: 1

   * - Contours closing on one line
     - ``LINE_MAX``
     - Line overrun flag (trailer bit 3, ``STICKY`` bit 2)
     - Records
   * - 36
     - 1,275
     - clear
     - all sent
   * - 37, 40, 64
     - 1,280 (the line's work cut at the next line's start)
     - set
     - all sent, none dropped

The bench's ``flags`` run holds the same case in ``close_burst`` (48 discs closing on one
line): the line overrun flag and ``STICKY`` bit 2 are expected there, ``LINE_MAX`` reaches
1,280, and every record matches the model. The rows linked after a frame are timed as lines
too, and the last of them has no next line to cut it: a frame whose last rows leave 37 reported
contours gave 1,283 cycles and 60 gave 1,467, both with the flags, while 36 gave 1,275 and none.

Decision
--------

No design change: a fix needs a record buffer of about 28 records more (the 64 records of a
worst line less the 36 that the line period covers) or a record path that carries a line's
closings into the next line, and either needs a new layout of the record path. The miss of the
throughput target is listed with its figure, 36 reported contours closed a line, in the README,
the interface description (``LINE_MAX``), the plan's budget row, the integration notes and the
design review table (P11).

Not checked: the probe compared record counts, not record contents, against the model; the
bench's ``close_burst`` compares contents.
