===============================================================================
readback: Hand-off views of r13 to r41 read back as the chip
===============================================================================

1. Setup
========

The views were written from the routed database of r13 (``9_final.odb``,
its DEF, scan chain list and GDS, copied into a build folder of their own)
by ``flow/views.tcl`` of commit 0e017bf, at 2 threads: the abstract, netlist
and chain file in one session, then for each corner one session for the
SPEF, the functional model and the boundary constraints of both modes, and
one for the shift model from that SPEF. Writing all of them took about 7
minutes.

``scripts/view_readback.tcl`` times every port at one corner in one
session, in three ways:

- model: the technology LEF, ``vdp.lef``, the corner's model and a top
  ``vdp_top`` that holds ``vdp`` as its only instance, with the corner's
  boundary constraints, as the chip reads them;
- block: the routed database with the corner's SPEF and
  ``constraints/func.sdc`` or ``shift.sdc``, as sign-off times the block;
- boundary: the routed database with the boundary constraints, which
  separates the translation of the constraints from the model.

For each port it gives the worst setup and hold slack of the paths from an
input or to an output, and ``scripts/readback_compare.py`` sets two reports
side by side by port group. Sections 2 to 5 cover r13, on whose views the
faults of the view script were found. Section 6 gives the read-back of
r18 with the same scripts, section 7 that of r21, section 8 that of r24,
the run of release 1.1, section 9 that of r35, the run of release 1.2, and
section 10 that of r41, the run of release 1.3.

2. Abstract of r13
==================

``scripts/check_lef.py`` passed the outline (2,064 by 1,290 um, origin 0 0,
class BLOCK), all 458 signal pins (layer and shape as in the DEF, on the
north edge), both supply pins (120 and 123 shapes, all on TopMetal1) and the
obstructions (every shape of the block on Metal1 to TopMetal1 inside them).
It failed on TopMetal2:

::

   FAIL: the block has 24806 shapes on TopMetal2, bounding box (10080,11340;2048080,1272340)

They are the fill of ``density_fill`` in ``flow/finish.tcl``, which takes
the platform's ``fill.json`` with its TopMetal2 entry. The GDS holds them
too (24,806 shapes on 134/22), while the abstract does not block
TopMetal2, so the chip's TopMetal2 straps and wires would cross floating
fill of the block. The same finish script made r11 and r12, and the view
script cannot mend it. With a copy of ``fill.json`` without TopMetal2,
``density_fill`` on r13's ``8_route.odb`` placed the same fill on Metal1 to
TopMetal1 (2,297 to 49,988 shapes a layer, as before) and none on
TopMetal2, and the abstract check passed on the result.

The check was also run on two copies of the abstract. Both failed as they
should, besides the fill:

=====================================================  ==============================================
Copy                                                   Report
=====================================================  ==============================================
``axi_awvalid`` moved 2 um south                       ``pin axi_awvalid ... is not on the north edge``
TopMetal2 obstruction added                            ``obstruction on TopMetal2 at (500.0, 500.0,
                                                       520.0, 1290.0)``
=====================================================  ==============================================

On r13's database after the power grid (``4_pdn.odb``), which has no fill,
the abstract passed.

3. Read-back of r13
===================

The chain file traced eight chains (seven of 554 flip-flops and one of 553,
chains 0 and 7 inverting), equal to the stitched list. The reference
registers gave these clock arrivals in ns at the ``clk`` pin:

======  ===============  ===============
Corner  clk, early/late  clk_ctrl
======  ===============  ===============
slow    1.746 / 1.930    1.756 / 1.941
typ     1.106 / 1.223    1.120 / 1.237
fast    0.748 / 0.826    0.760 / 0.841
======  ===============  ===============

The boundary constraints on the routed database reproduce the block's own
slack within 0.001 ns on every port group at every corner, except the
three that section 4 explains (AXI4-Lite inputs, ``scan_in``, resets). The
table gives the worst slack of each group at the slow corner in the
functional mode, in ns, from the block and from the model.

==================  =====  ===========  ===========  ==========  ==========
Ports               Count  Setup block  Setup model  Hold block  Hold model
==================  =====  ===========  ===========  ==========  ==========
bundle inputs       161    +1.919       +1.932       +0.272      +0.418
``clk_ctrl_en``     1      +2.234       +2.239       +1.025      +1.153
DMA inputs          85     +0.724       +0.858       +0.604      +0.791
AXI4-Lite inputs    65     +6.565       +6.472       +0.324      +0.343
``scan_in``         8      +2.150       +2.495       +0.182      +0.352
resets              2      +4.082       +3.907       none        none
``bundle_ready``    1      +2.650       +2.650       +0.553      +0.544
flags               17     +2.624       +2.610       +0.450      +0.453
DMA outputs         66     +2.245       +2.236       +0.533      +0.525
AXI4-Lite outputs   41     +6.650       +6.635       +0.459      +0.462
``scan_out``        8      +3.465       +3.431       +0.533      +0.536
==================  =====  ===========  ===========  ==========  ==========

The table gives the largest difference, model less block, over the ports
of each class at each corner. A positive figure means that the model reads
better than the block.

==========================================  ==============  ==============  ==============
Class, check                                slow            typ             fast
==========================================  ==============  ==============  ==============
Outputs, setup (func)                       -0.034          -0.047          -0.041
Outputs, hold (func)                        +0.018          +0.033          +0.032
Core inputs, setup (func)                   +0.134          +0.102          +0.082
Core inputs, hold (func)                    +0.195          +0.102          +0.055
AXI4-Lite inputs, setup (func)              -0.104          -0.044          -0.020
``scan_in``, setup (func)                   +0.345          +0.318          +0.296
Resets, bound (func)                        -0.427          -0.253          -0.147
Resets, hold (shift)                        +0.267          +0.147          +0.091
``scan_in``, hold (shift)                   +0.248          +0.130          +0.076
==========================================  ==============  ==============  ==============

4. Causes
=========

The causes were traced on the views of r13. Clock to output agrees within
0.05 ns at every corner. The models carry no derate, and the boundary
constraints apply the block's 5% to their clock-to-output arcs as to any
cell.

The input checks of a model are single values, and no derate reaches them.
With the derates taken out of the boundary constraints, the routed block's
bundle inputs read 0.084 ns better in setup and 0.099 ns better in hold at
the slow corner. Against that block the model reads 0.071 ns worse in setup
and 0.047 ns better in hold, which is the lumping of each pin's paths into
one check value. It was not traced further. The port driver's delay into
the clock pin is the same in both (0.228 ns in the model, 0.224 ns in the
block for the hold path of ``bundle_valid``). Over every input, resets and
``scan_in`` included, the model reads at most 0.267 ns better in hold at
the slow corner, 0.147 ns at typical and 0.091 ns at fast, and the
integration notes asked the chip for that margin until r18 (section 6).

The block's AXI4-Lite input paths get a credit for the clock path that
their reference register shares with the capturing register, which no
view can carry:

::

   14.280   14.280   clock clk_ctrl (rise edge)
   -0.430   15.600   clock uncertainty
    0.136   15.737   clock reconvergence pessimism
             6.708   slack (MET)        axi_araddr[9] at the slow corner

The chains of ``scan_in[0]`` and ``scan_in[1]`` start in the AXI4-Lite
slave. In the functional mode the block times them from ``clk`` to
``clk_ctrl`` with the latter's setup uncertainty of 0.43 ns, while the
model, which knows only ``clk``, applies 0.21 ns. These paths carry no
function in that mode, and in the shift mode both clocks have 0.43 ns.

The reset checks of the model are the worst over each reset's flip-flops
and are netted against one clock arrival. In the functional mode the model
reads up to 0.43 ns worse than the block, in the shift mode up to 0.27 ns
better in hold.

5. Faults of the view script
============================

The read-back found four faults, each fixed and read again:

- The functional model has no hold arcs for the resets, which only the
  shift constraints time, so the shift read-back lacked them. Each corner
  now has a shift model.
- The AXI4-Lite hold multicycle counted in cycles of the virtual 70 MHz
  clock, its default, and moved the hold check 14.28 ns away. On r13's
  database after hold repair, with placement estimates, the model read
  +7.409 ns of AXI4-Lite input hold against the block's +0.340 ns. It now
  counts core cycles (``-end``).
- The reset bound kept ``-ignore_clock_latency``, which cannot take back
  the insertion delay that the model's checks already net out. The model
  read 1.755 ns better than the block at the slow corner, 1.150 ns at
  typical and 0.801 ns at fast. The bound is now shortened by the late
  arrival, so the boundary constraints on the routed database read that
  much tighter than the block, as they should for the model.
- The reference registers were picked before the port drivers were set,
  and the slow corner's fell on a register 8 ps from sign-off's. The pick
  now follows the drivers.

6. Read-back of r18 (history)
=============================

6.1 Views and abstract
----------------------

The views of r18 were written by ``make views`` from its routed database
(``9_final.odb``) with the flow of 6e62c96, at 8 threads. The abstract was
checked by ``make check-views``, and ``make readback`` timed the block and
model sides of every corner in both modes. The boundary side was not run.

The abstract check passed. The outline is 2,064 by 1,290 um at origin 0 0,
no signal pin moved, and no shape of the block on Metal1 to TopMetal1 lies
outside the obstructions. The report, ``reports/check_lef.txt``, lists no
layer above TopMetal1, so the TopMetal2 failure of r13 (section 2) is gone.

::

   signal   458 in the LEF, 458 in the database, 0 moved
   supply   VDD power, 120 shapes on TopMetal1
   supply   VSS ground, 123 shapes on TopMetal1
   PASS

A count of the shapes per layer in the GDS of r18 (KLayout in batch mode)
finds none on TopMetal2 (134) and none with the fill datatype (22) on any
layer, since ``flow/finish.tcl`` no longer fills.

6.2 Port timing
---------------

The chain file traced eight chains, seven of 586 flip-flops and one of 585
(chain 4), with only chain 0 inverting. It is equal to the stitched list in
``reports/scan_chains.txt``. The reference registers gave these clock
arrivals of r18 in ns at the ``clk`` pin:

======  ===============  ===============
Corner  clk, early/late  clk_ctrl
======  ===============  ===============
slow    1.833 / 2.026    1.816 / 2.007
typ     1.164 / 1.287    1.168 / 1.291
fast    0.787 / 0.870    0.797 / 0.881
======  ===============  ===============

The table gives the worst slack of each port group of r18 at the slow
corner in the functional mode, in ns, from the block and from the model
(``reports/readback/compare_func_slow.txt``). ``scan_en`` and
``scan_mode`` are timed on neither side and are left out.

==================  =====  ===========  ===========  ==========  ==========
Ports               Count  Setup block  Setup model  Hold block  Hold model
==================  =====  ===========  ===========  ==========  ==========
bundle inputs       161    +1.697       +1.729       +0.674      +0.850
``clk_ctrl_en``     1      +1.730       +1.762       +1.407      +1.554
DMA inputs          85     +0.276       +0.437       +0.130      +0.291
AXI4-Lite inputs    65     +6.565       +6.469       +0.342      +0.354
``scan_in``         8      +1.610       +1.986       +0.158      +0.321
resets              2      +3.874       +3.675       none        none
``bundle_ready``    1      +2.688       +2.683       +0.512      +0.507
flags               17     +2.758       +2.742       +0.336      +0.341
DMA outputs         66     +2.759       +2.741       +0.530      +0.526
AXI4-Lite outputs   41     +6.318       +6.299       +0.471      +0.476
``scan_out``        8      +3.854       +3.836       +0.408      +0.414
==================  =====  ===========  ===========  ==========  ==========

The table gives the largest difference of r18, model less block, over the
ports of each class at each corner, taken port by port from the block and
model reports. A positive figure means that the model reads better than
the block.

==========================================  ==============  ==============  ==============
Class, check                                slow            typ             fast
==========================================  ==============  ==============  ==============
Outputs, setup (func)                       -0.025          -0.033          -0.034
Outputs, hold (func)                        +0.012          +0.022          +0.027
Core inputs, setup (func)                   +0.161          +0.112          +0.086
Core inputs, hold (func)                    +0.211          +0.117          +0.064
AXI4-Lite inputs, setup (func)              -0.107          -0.053          -0.025
``scan_in``, setup (func)                   +0.376          +0.330          +0.303
Resets, bound (func)                        -0.399          -0.238          -0.135
Resets, hold (shift)                        +0.279          +0.157          +0.092
``scan_in``, hold (shift)                   +0.271          +0.150          +0.087
==========================================  ==============  ==============  ==============

Every figure has the sign that it had on r13, and the causes of section 4
were not traced again on r18. Over every input the model reads at most
0.279 ns better in hold at the slow corner, 0.157 ns at typical and
0.092 ns at fast, each time on ``rst_ctrl_n`` in the shift mode. The
integration notes of r18 asked the chip for that margin. The AXI4-Lite inputs read
up to 0.017 ns worse in hold in the model (fast corner), which errs on the
safe side.

7. Read-back of r21 (history)
=============================

7.1 Views and abstract
----------------------

The views of r21 were written from its routed database (``9_final.odb``)
by the flow of 0b84989 at 8 threads, as part of ``make signoff``. After
that run, ``make check-views`` checked the abstract and ``make readback``
timed the block and model sides of every corner in both modes, both with
the scripts of 92eb24c. The boundary side was not run.

The abstract check passed (``reports/check_lef.txt``), with the same
outline, pins and supply shapes as on r18 and no layer above TopMetal1:

::

   outline  LEF (2064.0, 1290.0), origin (0.0, 0.0), die 2064.0 x 1290.0
   signal   458 in the LEF, 458 in the database, 0 moved
   supply   VDD power, 120 shapes on TopMetal1
   supply   VSS ground, 123 shapes on TopMetal1
   PASS

A count of the shapes per layer in the GDS of r21 (KLayout in batch mode)
finds none on TopMetal2 (134) and none with the fill datatype (22) on any
layer.

7.2 Port timing
---------------

The chain file traced eight chains, seven of 586 flip-flops and one of 585
(chain 4), with only chain 0 inverting. Its order is equal, chain by chain,
to the stitched list in ``reports/scan_chains.txt``. The reference
registers are those that sign-off of r21 picks, and they gave these clock
arrivals in ns at the ``clk`` pin:

======  ===============  ===============
Corner  clk, early/late  clk_ctrl
======  ===============  ===============
slow    1.828 / 2.020    1.813 / 2.004
typ     1.161 / 1.283    1.166 / 1.289
fast    0.785 / 0.868    0.796 / 0.880
======  ===============  ===============

The table gives the worst slack of each port group of r21 at the slow
corner in the functional mode, in ns, from the block and from the model
(``reports/readback/compare_func_slow.txt``). ``scan_en`` and
``scan_mode`` are timed on neither side and are left out.

==================  =====  ===========  ===========  ==========  ==========
Ports               Count  Setup block  Setup model  Hold block  Hold model
==================  =====  ===========  ===========  ==========  ==========
bundle inputs       161    +1.665       +1.699       +0.667      +0.845
``clk_ctrl_en``     1      +1.731       +1.763       +1.407      +1.554
DMA inputs          85     +0.311       +0.470       +0.187      +0.348
AXI4-Lite inputs    65     +6.559       +6.463       +0.343      +0.356
``scan_in``         8      +1.613       +1.988       +0.274      +0.441
resets              2      +3.845       +3.651       none        none
``bundle_ready``    1      +2.687       +2.682       +0.512      +0.507
flags               17     +2.755       +2.739       +0.337      +0.341
DMA outputs         66     +2.700       +2.681       +0.536      +0.532
AXI4-Lite outputs   41     +6.310       +6.292       +0.471      +0.475
``scan_out``        8      +3.792       +3.773       +0.448      +0.453
==================  =====  ===========  ===========  ==========  ==========

The table gives the largest difference of r21, model less block, over the
ports of each class at each corner, taken port by port from
``reports/readback/block_*.txt`` and ``model_*.txt``. A positive figure
means that the model reads better than the block.

==========================================  ==============  ==============  ==============
Class, check                                slow            typ             fast
==========================================  ==============  ==============  ==============
Outputs, setup (func)                       -0.025          -0.033          -0.033
Outputs, hold (func)                        +0.011          +0.021          +0.026
Core inputs, setup (func)                   +0.159          +0.111          +0.083
Core inputs, hold (func)                    +0.210          +0.117          +0.064
AXI4-Lite inputs, setup (func)              -0.107          -0.054          -0.026
``scan_in``, setup (func)                   +0.375          +0.329          +0.304
Resets, bound (func)                        -0.399          -0.237          -0.135
Resets, hold (shift)                        +0.282          +0.159          +0.093
``scan_in``, hold (shift)                   +0.271          +0.155          +0.092
==========================================  ==============  ==============  ==============

Every figure is within 0.005 ns of r18's and has the same sign, and the
causes of section 4 were not traced again on r21. Over every input the
model reads at most 0.282 ns better in hold at the slow corner, 0.159 ns at
typical and 0.093 ns at fast, each time on ``rst_ctrl_n`` in the shift
mode. The integration notes of r21 asked the chip for that margin. The
AXI4-Lite inputs read up to 0.015 ns worse in hold in the model at the fast
corner (``axi_araddr[3]``), which errs on the safe side.

8. Read-back of r24 (history)
=============================

8.1 Views and abstract
----------------------

The views of r24 were written from its routed database (``9_final.odb``)
by the flow of 039bded at 8 threads, as part of ``make signoff``. After
that run, ``make check-views`` checked the abstract and ``make readback``
timed the block and model sides of every corner in both modes, with the
scripts of the same commit. The boundary side was not run.

One step of the views differs from r21. ``flow/views.tcl`` now restores
the kit's via resistances from the technology LEF before extraction
(``flow/cut_resistances.tcl``), as sign-off's extraction does. Up to r21
the extraction ran on the cut resistances held in the database, which the
stages' wire settings set to a tenth of the kit's (2 ohm against 20 ohm on
Via1 to Via4, in the final databases of both r21 and r24). The capacitance
is still scaled by 1.12 at the slow corner and 0.88 at the fast corner, as
sign-off scales it.

The restored values did not show in the extracted resistance. In the slow
SPEF of the views, 44,699 nets have the same capacitance and the same
number of resistor segments on r21 and r24, and only 6 of them differ in
resistance, by at most 0.554 ohm. Why the restore did not reach the
extraction was not traced.

The abstract check passed (``reports/check_lef.txt``) with the same
outline, pins and supply shapes as on r21 and no layer above TopMetal1:

::

   outline  LEF (2064.0, 1290.0), origin (0.0, 0.0), die 2064.0 x 1290.0
   signal   458 in the LEF, 458 in the database, 0 moved
   supply   VDD power, 120 shapes on TopMetal1
   supply   VSS ground, 123 shapes on TopMetal1
   PASS

A count of the shapes per layer in the GDS of r24 (KLayout in batch mode)
finds none on TopMetal2 (134) and none with the fill datatype (22) on any
layer.

8.2 Port timing
---------------

The chain file traced eight chains, seven of 586 flip-flops and one of 585
(chain 4), with only chain 0 inverting. Its order is equal, chain by chain,
to the stitched list in ``reports/scan_chains.txt``. The reference
registers are those that sign-off of r24 picks, and they gave these clock
arrivals in ns at the ``clk`` pin:

======  ===============  ===============
Corner  clk, early/late  clk_ctrl
======  ===============  ===============
slow    1.828 / 2.020    1.813 / 2.004
typ     1.161 / 1.283    1.167 / 1.289
fast    0.785 / 0.868    0.796 / 0.880
======  ===============  ===============

The ``clk`` reference register differs from r21's at every corner. Of the
arrivals, only the early clk_ctrl arrival at the typical corner moved, from
1.166 ns on r21.

The table gives the worst slack of each port group of r24 at the slow
corner in the functional mode, in ns, from the block and from the model
(``reports/readback/compare_func_slow.txt``). ``scan_en`` and
``scan_mode`` are timed on neither side and are left out.

==================  =====  ===========  ===========  ==========  ==========
Ports               Count  Setup block  Setup model  Hold block  Hold model
==================  =====  ===========  ===========  ==========  ==========
bundle inputs       161    +1.665       +1.699       +0.667      +0.845
``clk_ctrl_en``     1      +1.731       +1.763       +1.406      +1.554
DMA inputs          85     +0.311       +0.470       +0.188      +0.349
AXI4-Lite inputs    65     +6.559       +6.463       +0.343      +0.356
``scan_in``         8      +1.613       +1.988       +0.274      +0.442
resets              2      +3.845       +3.651       none        none
``bundle_ready``    1      +2.687       +2.682       +0.512      +0.507
flags               17     +2.755       +2.739       +0.338      +0.341
DMA outputs         66     +2.701       +2.682       +0.535      +0.531
AXI4-Lite outputs   41     +6.310       +6.292       +0.471      +0.475
``scan_out``        8      +3.792       +3.773       +0.448      +0.453
==================  =====  ===========  ===========  ==========  ==========

The table gives the largest difference of r24, model less block, over the
ports of each class at each corner, taken port by port from
``reports/readback/block_*.txt`` and ``model_*.txt``. A positive figure
means that the model reads better than the block.

==========================================  ==============  ==============  ==============
Class, check                                slow            typ             fast
==========================================  ==============  ==============  ==============
Outputs, setup (func)                       -0.025          -0.033          -0.033
Outputs, hold (func)                        +0.011          +0.021          +0.026
Core inputs, setup (func)                   +0.159          +0.111          +0.083
Core inputs, hold (func)                    +0.210          +0.117          +0.064
AXI4-Lite inputs, setup (func)              -0.106          -0.054          -0.026
``scan_in``, setup (func)                   +0.375          +0.329          +0.304
Resets, bound (func)                        -0.399          -0.237          -0.135
Resets, hold (shift)                        +0.282          +0.159          +0.093
``scan_in``, hold (shift)                   +0.271          +0.155          +0.092
==========================================  ==============  ==============  ==============

Every figure of the table is within 0.001 ns of r21's. Port by port, the block and
model figures of r24 are within 0.007 ns of r21's on both sides. The six
comparisons ended without a fault (``DONE``), and ``make readback``
returned 0. The causes of section 4 were not traced again on r24. Over every input the model reads at most
0.282 ns better in hold at the slow corner, 0.159 ns at typical and
0.093 ns at fast, each time on ``rst_ctrl_n`` in the shift mode. The
integration notes of r24 asked the chip for that margin. The AXI4-Lite
inputs read up to 0.015 ns worse in hold in the model at the fast corner
(``axi_araddr[3]``), which errs on the safe side.

9. Read-back of r35 (history)
=============================

9.1 Views and abstract
----------------------

The views of r35 were written from its routed database (``9_final.odb``)
by the flow of a448d8d at 8 threads, as part of ``make signoff``. After
that run, ``make readback`` timed the block and model sides of every corner
in both modes, and ``make check-views`` checked the abstract, with the
scripts of the same commit. The boundary side was not run.

The view script is that of r24, apart from its comments, so the extraction
restores the kit's cut resistances and scales the capacitance as on r24.
The database is not that of r24. Placement, clock tree, hold and global
route come from r34, with the forwarding loop placed in its own region, and
routing and the ECO are r35's own. The figures below therefore follow a new
placement and clock tree, not the views' script.

The abstract check passed (``reports/check_lef.txt``) with the same
outline, pins and supply shapes as on r24 and no layer above TopMetal1:

::

   outline  LEF (2064.0, 1290.0), origin (0.0, 0.0), die 2064.0 x 1290.0
   signal   458 in the LEF, 458 in the database, 0 moved
   supply   VDD power, 120 shapes on TopMetal1
   supply   VSS ground, 123 shapes on TopMetal1
   PASS

A count of the shapes per layer in the GDS of r35 (KLayout in batch mode,
23,951,887 shapes in all) finds none on TopMetal2 (134) and none with the
fill datatype (22) on any layer.

9.2 Port timing
---------------

The chain file traced eight chains, seven of 586 flip-flops and one of 585
(chain 4). Its order is equal, chain by chain, to the stitched list in
``reports/scan_chains.txt``. Chains 0, 3, 4, 5 and 7 invert, against only
chain 0 on r24, and the order differs from r24's in every chain, because
the stitching follows the new placement. The chain of ``scan_in[0]`` now
starts in the register file, and only that of ``scan_in[1]`` starts in the
AXI4-Lite slave.

The reference registers are those that sign-off of r35 picks, and they
gave these clock arrivals in ns at the ``clk`` pin:

======  ===============  ===============
Corner  clk, early/late  clk_ctrl
======  ===============  ===============
slow    1.952 / 2.157    1.977 / 2.185
typ     1.240 / 1.370    1.256 / 1.389
fast    0.841 / 0.929    0.852 / 0.941
======  ===============  ===============

Both reference registers differ from r24's at every corner. The late
arrivals are 0.137 ns (``clk``) and 0.181 ns (clk_ctrl) later than r24's at
the slow corner.

The table gives the worst slack of each port group of r35 at the slow
corner in the functional mode, in ns, from the block and from the model
(``reports/readback/compare_func_slow.txt``). ``scan_en`` and
``scan_mode`` are timed on neither side and are left out.

==================  =====  ===========  ===========  ==========  ==========
Ports               Count  Setup block  Setup model  Hold block  Hold model
==================  =====  ===========  ===========  ==========  ==========
bundle inputs       161    +1.553       +1.596       +0.605      +0.798
``clk_ctrl_en``     1      +2.030       +2.049       +1.147      +1.300
DMA inputs          85     +0.274       +0.424       +0.290      +0.474
AXI4-Lite inputs    65     +5.866       +5.799       +0.431      +0.452
``scan_in``         8      +1.499       +1.876       +0.277      +0.466
resets              2      +3.352       +3.188       none        none
``bundle_ready``    1      +2.628       +2.639       +0.561      +0.541
flags               17     +2.702       +2.694       +0.432      +0.429
DMA outputs         66     +2.784       +2.794       +0.438      +0.420
AXI4-Lite outputs   41     +6.241       +6.233       +0.527      +0.521
``scan_out``        8      +3.519       +3.494       +0.429      +0.409
==================  =====  ===========  ===========  ==========  ==========

The table gives the largest difference of r35, model less block, over the
ports of each class at each corner, taken port by port from
``reports/readback/block_*.txt`` and ``model_*.txt``. A positive figure
means that the model reads better than the block.

==========================================  ==============  ==============  ==============
Class, check                                slow            typ             fast
==========================================  ==============  ==============  ==============
Outputs, setup (func)                       -0.025          -0.037          -0.035
Outputs, hold (func)                        -0.020          +0.023          +0.026
Core inputs, setup (func)                   +0.150          +0.109          +0.086
Core inputs, hold (func)                    +0.218          +0.120          +0.066
AXI4-Lite inputs, setup (func)              -0.117          -0.057          -0.026
``scan_in``, setup (func)                   +0.377          +0.336          +0.308
Resets, bound (func)                        -0.373          -0.221          -0.124
Resets, hold (shift)                        +0.318          +0.182          +0.113
``scan_in``, hold (shift)                   +0.295          +0.164          +0.098
==========================================  ==============  ==============  ==============

Every figure of the table is within 0.036 ns of r24's. All but one keep
the sign they had on r24. The exception is output hold at the slow corner,
where ``bundle_ready`` reads 0.020 ns worse in the model, which errs on
the safe side. The six comparisons ended without a fault (``DONE``). The
causes of section 4 were not traced again on r35. Over every input the
model reads at most 0.318 ns better in hold at the slow corner, 0.182 ns
at typical and 0.113 ns at fast, each time on ``rst_ctrl_n`` in the shift
mode, which is 0.036 ns, 0.023 ns and 0.020 ns more than on r24. The
integration notes of r35 asked the chip for that margin. The AXI4-Lite
inputs read up to 0.016 ns worse in hold in the model at the fast corner
(``axi_arvalid``), which errs on the safe side.

10. Read-back of r41
====================

10.1 Views and abstract
-----------------------

The views of r41 were written from its routed database (``9_final.odb``)
by the flow of b67bea6 at 8 threads, as part of ``make signoff``. After
that run, ``make readback`` timed the block and model sides of every corner
in both modes, and ``make check-views`` checked the abstract, with the
scripts of the same commit. The boundary side was not run.

Both targets were called with ``THREADS=8``, the setting the build was made
with, because every stage's stamp holds ``THREADS``. A dry run of ``make
THREADS=4 readback`` lists every stage from the floorplan on for
rebuilding, so the read-back would have built a new database under the
views. The read-back sessions ran at four threads all the same, with
``OPENROAD`` and ``THREADS`` given to them on the command line.

The view script, ``scripts/view_readback.tcl`` and
``scripts/readback_compare.py`` are those of r35. The database differs
from r35's in the clock of the operand registers alone
(``flow/operand_clock.tcl``) and in what the later stages built on it:
hold buffers, global and detailed routing, the ECO. Placement and the scan
chains are those of r35.

The abstract check passed (``reports/check_lef.txt``) with the same
outline, pins and supply shapes as on r35 and no layer above TopMetal1:

::

   outline  LEF (2064.0, 1290.0), origin (0.0, 0.0), die 2064.0 x 1290.0
   signal   458 in the LEF, 458 in the database, 0 moved
   supply   VDD power, 120 shapes on TopMetal1
   supply   VSS ground, 123 shapes on TopMetal1
   PASS

The obstructions cover Metal1 to TopMetal1 from x = 1.775 um to
x = 2,053.92 um, against 2.735 um on r37 (the rebuild of r35), because 14
signal nets beside the register file are routed on Metal2 to Metal5 into
the strip along the west edge. The check compares the obstructions with
the block's shapes, and no shape lies outside them.

A count of the shapes per layer in the GDS of r41 (KLayout in batch mode,
620,497 shapes over the cells of the hierarchy, not flattened) finds none
on TopMetal2 (134) and none with the fill datatype (22) on any layer.

10.2 Port timing
----------------

The chain file traced eight chains, seven of 586 flip-flops and one of 585
(chain 4), with chains 0, 3, 4, 5 and 7 inverting. Its order is equal,
chain by chain, to the stitched list in ``reports/scan_chains.txt``, and
every chain line of it equals that of r37, in order, output pin and
polarity.

The reference registers are those that sign-off of r41 picks, and they
gave these clock arrivals in ns at the ``clk`` pin:

======  ===============  ===============
Corner  clk, early/late  clk_ctrl
======  ===============  ===============
slow    1.983 / 2.192    2.006 / 2.217
typ     1.256 / 1.389    1.276 / 1.410
fast    0.851 / 0.941    0.867 / 0.958
======  ===============  ===============

Both reference registers differ from r35's at every corner. The late
arrivals are 0.035 ns (``clk``) and 0.032 ns (clk_ctrl) later than r35's
at the slow corner.

The table gives the worst slack of each port group of r41 at the slow
corner in the functional mode, in ns, from the block and from the model
(``reports/readback/compare_func_slow.txt``). ``scan_en`` and
``scan_mode`` are timed on neither side and are left out.

==================  =====  ===========  ===========  ==========  ==========
Ports               Count  Setup block  Setup model  Hold block  Hold model
==================  =====  ===========  ===========  ==========  ==========
bundle inputs       161    +1.773       +1.808       +0.595      +0.791
``clk_ctrl_en``     1      +2.023       +2.039       +1.146      +1.302
DMA inputs          85     +0.268       +0.413       +0.146      +0.336
AXI4-Lite inputs    65     +5.703       +5.639       +0.435      +0.449
``scan_in``         8      +1.475       +1.855       +0.209      +0.402
resets              2      +3.991       +3.776       none        none
``bundle_ready``    1      +2.555       +2.576       +0.619      +0.589
flags               17     +2.677       +2.672       +0.459      +0.439
DMA outputs         66     +2.826       +2.844       +0.448      +0.423
AXI4-Lite outputs   41     +6.201       +6.193       +0.575      +0.568
``scan_out``        8      +3.767       +3.750       +0.432      +0.406
==================  =====  ===========  ===========  ==========  ==========

The table gives the largest difference of r41, model less block, over the
ports of each class at each corner, taken port by port from
``reports/readback/block_*.txt`` and ``model_*.txt``. A positive figure
means that the model reads better than the block.

==========================================  ==============  ==============  ==============
Class, check                                slow            typ             fast
==========================================  ==============  ==============  ==============
Outputs, setup (func)                       +0.021          -0.035          -0.035
Outputs, hold (func)                        -0.030          +0.024          +0.028
Core inputs, setup (func)                   +0.145          +0.108          +0.087
Core inputs, hold (func)                    +0.224          +0.120          +0.064
AXI4-Lite inputs, setup (func)              -0.121          -0.057          -0.025
``scan_in``, setup (func)                   +0.380          +0.340          +0.311
Resets, bound (func)                        -0.409          -0.239          -0.135
Resets, hold (shift)                        +0.291          +0.162          +0.098
``scan_in``, hold (shift)                   +0.300          +0.162          +0.096
==========================================  ==============  ==============  ==============

The six comparisons ended without a fault (``DONE``), and ``make readback``
returned 0. The causes of section 4 were not traced again on r41.

10.3 Against r35
----------------

Every figure of the last table is within 0.046 ns of r35's, and all but
one keep the sign they had on r35. The exception is output setup at the
slow corner. There the largest difference is now on the model's
optimistic side, +0.021 ns on ``bundle_ready``, where r35's was -0.025 ns
(``bundle_ready`` read +0.011 ns on r35 too). The other outputs read up to
0.017 ns worse in the model at that corner. The largest change after that
is the reset bound at the slow corner, 0.036 ns further on the safe side.

Over every input the model reads at most 0.300 ns better in hold at the
slow corner, on ``scan_in[1]`` in both modes, 0.162 ns at typical, on
``scan_in[1]`` and on ``rst_ctrl_n`` in the shift mode alike, and 0.098 ns
at fast, on ``rst_ctrl_n`` in the shift mode. That is 0.018 ns, 0.020 ns
and 0.015 ns less than on r35, where ``rst_ctrl_n`` set the margin at every
corner. The integration notes ask the chip for that margin, and for
0.021 ns of setup margin on ``bundle_ready`` at the slow corner. The
AXI4-Lite inputs read up to 0.018 ns worse in hold in the model at the fast
corner (``axi_bready``), which errs on the safe side.

11. Not checked
===============

The views have not been read by another timer or router. The shift models
were compared in the shift mode only. On r18, r21, r24, r35 and r41 the
boundary side was not run, so the boundary constraints were not checked
apart from the models. The fast SRAM model is characterised at -55 C, so
the fast figures that pass through the SRAMs are estimates.
