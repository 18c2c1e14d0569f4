A self-test run that cuts a frame
=================================

A self-test run drops the frame in progress. Two cases left the result stream and the counters
apart. A run that started after the rows following a frame had been linked, while the final
pass still sent the frame's records, gave a trailer with the aborted flag, but ``IGNORED`` stayed
at 0 and ``STICKY`` bit 3 clear. A run that started in the two line periods between a frame's
acceptance and the linking of its first row left no header and no trailer, while ``FRAMES``
counted the frame, so every later header number was one behind ``FRAMES``.

Cause and fix
-------------

The status block counted an abort when a run started while the front end's frame was active,
and the front end ends the frame at its last drain row. The final pass, the finalizer's drain
and the trailer come after that, while the result port still holds the frame open. The result
port queued the header at the linker's frame start, about two line periods after the
acceptance, and a run in that time cleared the pipe while nothing in the port marked the frame.

The result port now keeps a frame open from its acceptance until its trailer is queued. The
header is queued at the acceptance; a run that starts before it is written keeps it pending, and
the aborted trailer follows it once the run is over. The port raises ``rp_frame_aborted`` when a
run starts while a frame is open, the condition that gives the aborted trailer, and the status
block counts that pulse in ``IGNORED`` and ``STICKY`` bit 3. A refused frame and an aborted one
in the same cycle count two. Commit 23f1149.

Tests
-----

``bist_stream`` gained two cases on the new case ``end_burst`` (100 single bright pixels in the
third row from the bottom of a 16-row frame, whose contours all close after the sensor's last
line), and its two mid-frame runs now require the header and the aborted trailer:

- A run whose Update-DR comes 375 cycles after the frame's acceptance: one frame out, header
  and trailer with the aborted flag and no record, ``IGNORED`` 1, ``FRAMES`` 2 after the next
  frame, which carries the next number.
- A run 2,700 cycles after the end of the frame's last line: ``STATUS`` shows no frame active
  just before it, 43 of the 100 records arrive before the aborted trailer, ``IGNORED`` 1,
  ``STICKY`` bit 3 set, and the next frame is numbered on.

A probe bench outside the repository swept the run's start over the final pass of
``end_burst`` with a ready host on the RTL before the fix. From 2,780 to 3,180 cycles after the
last line's end the run cut the final pass (30 to 80 records sent, aborted trailer) with
``IGNORED`` 0; from 3,381 cycles on the trailer had been queued and the frame was complete.

.. list-table::
   :header-rows: 1

   * - Bench (simulator's compiled mode, all twelve runs)
     - RTL before the fix (7431e88)
     - RTL of 23f1149
   * - ``bist_stream``
     - fails 10 of 134 checks (no frame out of the early run, header numbers one behind,
       ``IGNORED`` 0 and ``STICKY`` 0x0004 after the run in the final pass)
     - passes 134 of 134
   * - The other eleven runs
     - pass
     - pass

The unit benches of the SPI registers (``tests/unit/control``, now with a refused and an aborted
frame in one cycle, ``IGNORED`` 4) and of the record path (``tests/unit/records``, 12 lanes) pass
on the new ports. Sign-off's bench, coverage and mutants on 23f1149 are in the run table.
