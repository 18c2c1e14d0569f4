Hand-off views and timing models
================================

``make handoff`` was added so that the Makefile builds the hand-off views: GDS, DEF, abstract
LEF, netlist, the mode constraints, and for each corner sign-off's SPEF and a Liberty timing
model. It ran on the layout of commit 9491f5a (rebuilt by make, the DEF equal to that run's
apart from its date line) with the SPEF of that commit's whole sign-off run.

Each model is written by ``flow/handoff.tcl`` in a session of its own, with only that corner's
libraries loaded. The model constraints keep the functional clocks and ``test_mode`` low, and
leave out the board driver, the load, the budgets, uncertainty and derates. Writing a model
takes about 3 s a corner.

Annotation check
----------------

The script stops unless every driver other than a port and a pad's ``pad`` pin has parasitics
from the SPEF. On the sign-off SPEF it found the 23 input ports and the 43 pad pins unannotated
and nothing else. On a copy of the slow SPEF with ten nets taken out it failed, as it should,
and wrote no model::

    Error: handoff.tcl, 38 10 drivers without parasitics, such as clkbuf_leaf_324__020_/X
    clkbuf_leaf_325__020_/X clkbuf_leaf_326__020_/X ...

Figures from the models
-----------------------

Constraints at the smallest input slew, and output delays into 10 pF, read from the three
models (ns, from the pin's clock at its pad).

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``pix_fv`` setup / hold to ``pclk``
     - 3.04 / -2.23
     - 1.81 / -1.33
     - 1.11 / -0.85
   * - ``pix_data[0]`` setup / hold to ``pclk``
     - 2.77 / -1.48
     - 1.65 / -0.87
     - 1.02 / -0.55
   * - ``rclk`` from ``pclk``, rise
     - 5.13
     - 3.17
     - 2.23
   * - ``res_valid`` from ``pclk``, rise
     - 8.21 to 8.27
     - 5.09 to 5.12
     - 3.49 to 3.52
   * - ``res_data[0]`` from ``pclk``, rise
     - 9.05 to 9.09
     - 5.58 to 5.59
     - 3.78 to 3.80
   * - ``spi_miso`` from ``sclk``, rise
     - 7.02 to 7.05
     - 4.31 to 4.33
     - 2.94 to 2.95

The models agree with sign-off. At the slow corner ``res_data[0]`` leaves 3.95 ns after
``rclk``. With the 4.5 ns budget, the 0.3 ns uncertainty and 5% derates on both paths (about
0.71 ns) that leaves +0.54 ns, where sign-off read +0.569 ns for the result outputs.
``res_ready`` is timed against ``pclk`` in the model, because ``rclk`` is an output of the die.

Run time
--------

Adding the model constraints to ``constraints/`` made every stage's inputs look new, so
the two runs rebuilt the flow and the GDS (12 minutes 43 s, nearly all of it the GDS merge and fill).
The model constraints are now left out of the stages' inputs. Nothing was run on the views
themselves beyond the annotation check and the comparison above.

Whole sign-off with the hand-off step
-------------------------------------

``make signoff`` on commit ab2ce37, with every stage up to date, took 50 minutes 49 s on eight
threads and wrote the views after the sign-off run. The models came out byte for byte equal to
those of the run above. The verdict is unchanged, now with the recorded figures compared::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN pem_chip (not signed off): 28 passed; open: mutants, routing; not applicable:
    frozen, rebuilt, levels, faults

Own checks in the same run: clock insertion 3.146 ns and skew 0.470 ns, hold cells 1.76% of the
cell area, scan shift through all 8 chains, the four-state run known at all 22,850 samples, the
test-pin map up to date, and each self-test failing on its damaged input. The bench took 31.0 s
(``rtl_simulation_s``). CI passed on commit dae61b7 from a clean clone with an empty HOME in
9 minutes.
