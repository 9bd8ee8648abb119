Decoder tile: first placements at 833 ps
========================================

These runs took the full tile RTL through synthesis, floorplan, scan swap,
pins, grid, global placement with scan stitching, and detailed placement, with
the slow and fast corners loaded and 8 threads. Slack is setup at the slow
corner in func (scan enable held low), with ideal clocks and placement
parasitics. The RTL moved between runs A and C, so only runs C and D compare
exactly.

SLVT from synthesis
-------------------

In run A, ABC had all three Vt flavours and mapped for delay. It met timing at
placement, but put a third of the cells in SLVT, against a cap of a quarter::

   SL 14352   L 8242   R 22251      (synthesis, run A)
   SL 12019  L 11750   R 22087      (detailed placement, run A, 26.2% SLVT)

We took SLVT away from ABC only (ABC_DONT_USE), so that the resizer's Vt swap
places SLVT where a path needs it. The tile shrank by 7%, and global placement
then missed by 47 ps in the select and search stages, on paths of about 20
gates with no long wire::

   u_select/competitor_found$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  785.20  827.33  -42.14 (VIOLATED)

A setup repair after detailed placement closes it. Repaired to zero slack, it
lost 2 ps in the legalization that follows, so it now repairs to a 10 ps
margin::

   [INFO RSZ-0051] Resized 110 instances: 2 up, 0 up match, 0 down, 108 VT

=====================  ==========  ==========  ==========  ==========
figure                 run A       run B       run C       run D
=====================  ==========  ==========  ==========  ==========
SLVT in ABC            yes         no          no          no
repair after placement no          no          to 0 ps     to 10 ps
synthesized cells      44,845      41,255      41,539      41,539
synthesized area um2   5,669       5,308       5,352       5,352
die um                 113.0x105.6 106.5x105.6 107.5x105.6 107.5x105.6
start utilization      51.9%       not read    51.9%       51.9%
global place WNS ps    +7.1        -47.0       -38.2       -38.2
global place TNS ps    0           -115.8      -49.7       -49.7
detailed place WNS ps  +2.8        -42.1       -2.2        +7.5
detailed place TNS ps  0           -175.0      -2.3        0
SLVT share, placed     26.2%       0%          0.1%        0.3%
=====================  ==========  ==========  ==========  ==========

Run D from a clean build took 2.1 minutes in synthesis, 1.5 in the floorplan
steps, 2.3 in global placement (6.9 minutes up to there), 1.2 in resizing and
2.0 in detailed placement with its repair. A second run of D from the same
sources gave the same figures.

The tile is larger than planned
-------------------------------

The plan gives 26,000 cells and about 61 x 106 um. The RTL synthesizes to
41,500 cells and 5,352 um2 (5,750 um2 with scan flops), so at 52% the tile is
107.5 x 105.6 um. The height is set by the read lanes' M4 tracks and is as
planned, so the whole difference lies in the width, and with it the strip and
the hop length grow too.

Not checked yet
---------------

Hold is not repaired before the clock tree, and the clock tree, routing,
congestion and IR drop have not been run. The port budgets rest on the hop of
the plan, so they are worth another look once the tile width settles.
