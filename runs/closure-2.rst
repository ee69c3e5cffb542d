Closure-2: the touch-up's setup loss and the outer lanes' seam antennas
======================================================================

Both misses that run fix-1 and run fix-2 left (runs/closure-1.rst) were traced on
those runs' databases. The fixes are in commit aa19f4e, and the touch-up was
tried on fix-1's lane before the release run started. Nothing here is a
sign-off result.

Touch-up on the lane
--------------------

Fix-1's lane left its ECO at +0.076 ns of setup on extraction, and the touch-up's
first round ended at -1.239 ns. Timing both rounds' databases against their own
SPEF showed where the loss came from. The ECO had left ``place8035`` (a
``sg13g2_buf_2``) driving 11 loads, one over the fanout limit. In the touch-up,
``repair_design`` mended that with a new ``sg13g2_buf_1`` (``fanout14256``) in
front of 8 of the loads. With extracted wiring loaded, the resizer judges a net
that it builds by wire load models, which have no wire (EST-0027). On the new
extraction that buffer drove 0.215 pF at 1.36 ns of slew:

.. code-block:: text

   before (touch-up 0)   11  0.208  0.662  0.687   8.186 ^ place8035/X (sg13g2_buf_2)
                                                  -> pd_data[12] slack  +0.199
   after  (touch-up 1)    4  0.192  0.614  0.642   8.152 ^ place8035/X (sg13g2_buf_2)
                          8  0.215  1.356  1.215   9.366 ^ fanout14256/X (sg13g2_buf_1)
                                                  -> pd_data[12] slack  -1.239

The second round sized that buffer up, which gave +0.076 ns on the repair's own
figure and -0.041 ns on the new extraction. It counted only nets whose wires it
took up. The incremental global route had already dropped the wires of the
resized cells' nets, so the round reported "repaired 0" and the rounds ended.

The touch-up now leaves ``repair_design`` out. Every net over its slew,
capacitance or fanout limit gets the far half of its loads behind a
``sg13g2_buf_8`` at their centroid, setup is judged again after the splits, a
setup repair works to a margin of 0.1 ns (the gap that fix-1 showed between the
repair's figure and the next extraction), cells that were added, resized or
moved count as repairs, and up to three rounds run. On fix-1's ECO database:

================  ============  ===========  ==========  =======================
round             setup (ns)    hold (ns)    electrical  repairs
================  ============  ===========  ==========  =======================
before            +0.076        +0.039       4           n/a
1 (old script)    -1.239        +0.039       0           17 nets mended, 3 split
2 (old script)    -0.041        +0.039       0           8 cells, counted 0
1 (new script)    -0.036        +0.039       0           4 nets split
2 (new script)    +0.111        +0.039       0           setup repair
================  ============  ===========  ==========  =======================

All figures are the slow setup and fast hold on each round's own extraction,
with both modes' paths timed together.

Seam inputs of the outer lanes
------------------------------

In fix-2 the top's antenna repair after detailed routing put three diodes in
three rounds on ``rst_core_n`` and on each tied seam input of lane 3
(``ANTENNA_76``, ``ANTENNA_120`` and ``ANTENNA_164`` on ``net6100``), and all 35
nets stayed over their ratio. In each round the legalization failed on the four
diodes for lane 0's tied inputs (``DPL-0036``), which stopped the repair before
it wired any of its diodes. The tie cells for those inputs stand far off,
because the pins face the die's margin, where the top has no rows.

The lane now places an ``sg13g2_antennanp`` beside each of its 54 seam inputs
(``flow/seam_diodes.tcl``, in the placement stage), and its abstract carries
that diode's 2.0154 um2 of diffusion on each of those pins. The top's checker
then sees the inputs as protected whatever wire reaches them, so the repair no
longer asks for a diode where no row lies. On fix-1's placed lane the 54
diodes went in beside their pins, and legalization moved no cell more than
12.1 um.

Not checked here
----------------

The new touch-up was run on the lane only, from fix-1's ECO database, and not
on the top. The seam diodes were placed on fix-1's placed lane in a separate
session, and neither fix was tried in a whole build before the release run.
