Outline for 52% and a 5:1 strip, and the bank seam
==================================================

Run r17 is a floorplan trial on the netlist of run r15 (RTL of 7f26c7b), with the floorplan scripts of commit
603bc23 and the rest of the flow as in r15. The partition ran through global routing, the top through
placement on the placed partition's views. It decided the outline that later runs use.

Cause
-----

The final partition of r15 used 54.6% of its core against 52%, and the block was a 5.7:1 strip. The partition's
height was fixed at 1,164.24 um and its width followed from the cells with 20% growth, but the cells grew by 31%
from synthesis to the final layout (514,226 to 670,085 um2 in r15), mostly in tree, repair and ECO cells.
Banks 0 and 1 abutted, and their own Metal2 shapes stood 0.05 um apart across the seam: r11's flat DRC of the
top found 5,160 M2.b markers there, which neither sign-off run sees since both take the banks as black boxes.

Change
------

- The partition's growth is 1.31 and the top column's 1.27, both measured in r15.
- The partition's height is the first whole row count at which the block is no wider than 5:1, with the centre
  column estimated from the top's cells. The width follows from cells and banks at 52%. The top's core is five
  times its height, and the column takes what is left.
- Banks 0 and 1 stand one row (3.78 um) apart. Each bank's Metal2 reaches 0.025 um from its edge, and the
  widest Metal2 spacing rule of the kit (M2.f) asks 0.60 um. The seam lies inside the banks' 6 um halo.
- scripts/check_floorplan checks the strip; a 5.7:1 input fails it.

Results
-------

==================================  ==========================  ==========================
figure                              r15                         r17
==================================  ==========================  ==========================
partition core                      1,763.52 x 1,164.24 um      1,677.12 x 1,288.98 um
partition die                       2,091,150 um2               2,199,652 um2 (goal 2,240,000)
block core                          7,521.12 x 1,311.66 (5.7)   7,182.24 x 1,436.40 (5.0002)
block die                           9,991,674 um2               10,439,100 um2 (goal 10,600,000)
partition utilization, grt          54.35%                      51.5%
partition setup at global route     -0.211 ns                   -0.359 ns (TNS -55.4)
overflow                            0                           0
M2.b markers at the bank seam       1,288 (r15 final GDS)       0
==================================  ==========================  ==========================

The seam check streams the placed partition with the cells' and banks' GDS and runs the kit's Metal2 to Metal5
deck (make bank-seam, bank-seam-bad):

::

  == placed floorplan (run r17, 3_place.odb)
  BANK_SEAM banks 0 and 1 859.500 to 863.280 um apart by 3.780 um, seam region (5.22,858.5;789.7,864.28)
  BANK_SEAM M2.b: 0 markers in the seam region, 0 in the whole layout
  BANK_SEAM PASS
  == bank 1 moved up against bank 0
  BANK_SEAM banks 0 and 1 863.280 to 863.280 um apart by 0.000 um, seam region (5.22,862.28;789.7,864.28)
  BANK_SEAM M2.b: 1288 markers in the seam region, 1288 in the whole layout
  BANK_SEAM FAIL

The worst setup endpoint at global route was in the scheduler (g_store[0].pointers, the ring pointers), the
group that commit afbec01 later took off the pick logic. The taller partition may lengthen north-south paths;
that was not measured. The partition was not routed, and the top not taken past placement.
