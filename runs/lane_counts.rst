Lane counts 14 and 16
=====================

The chip's ``LANES`` parameter takes 12, 14 or 16, the even counts of the range that the requirements accept; the
layout and the bench proper use 12 (Edge particle measurer: specification and plan, opening
section). Each count has its own quarter table of lane constants in the projection unit, and
only the 12-lane table reached a test in CI: with the 16-lane entry for step 3 set to 13624
instead of 13623, every CI step passed on commit 2203ad6. That entry is the cosine of lanes 3
and 13 and the sine of lanes 5 and 11. One unit more moves a projection by ``X8 / 16384`` or
``Y8 / 16384`` of an eighth of a pixel, at most a half, which changes the rounded projection,
and with it a Feret word, at some points.

Checks
------

``make lanes-bench`` writes the reference model's cases for 14 and for 16 lanes into the build
folder, builds the bench with the chip at that count (``PEM_TB_LANES``) and runs the bench's
particles run on those cases (``+cases=``): three frames, 218 records, each record compared word
for word at the result pins, with the trailers and counts. Its self-test builds a copy of the
RTL with the 16-lane entry for step 3 at 13624 and must see the run fail.

``make lane-table-power`` shows that the particles case can tell every entry of each table:
for 12, 14 and 16 lanes it moves each entry that feeds a product (1 to ``LANES / 2 - 1``) by +1
and by -1, has the model run the case again and fails unless the words change. Lanes 0 and
``LANES / 2`` project on x and y and use no entry. Its self-test runs the record reads case,
whose words hang on no constant, and must see the check fail. Both checks and both self-tests
run in CI and in ``make signoff``.

Results (commit 6072a77, four threads)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make lanes-bench``, 14 lanes
     - BENCH PASS, 42 checks passed, ``LINE_MAX`` 1,131 cycles in the case
   * - ``make lanes-bench``, 16 lanes
     - BENCH PASS, 42 checks passed, ``LINE_MAX`` 1,131 cycles in the case
   * - ``make lanes-bench-selftest`` (16 lanes, step 3 at 13624)
     - BENCH FAIL: 14 of frame 0's 68 records differ from the model's
   * - ``make lane-table-power``
     - 10 of 10, 12 of 12 and 14 of 14 moved entries change the particles case's words
   * - ``make lane-table-power-selftest`` (record reads case)
     - 0 of 10, 0 of 12 and 0 of 14 moved entries change its words; the check fails

Both lane counts and the self-test took 36 s together.

What these checks leave out
---------------------------

At 14 and 16 lanes only the particles run runs. The other eleven runs of the bench, the
memory self-test, synthesis, layout, timing and sign-off use the built count of 12 lanes.
