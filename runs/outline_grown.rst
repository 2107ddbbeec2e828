Base outline too small for the RTL
==================================

The first floorplan used the plan's core of 310 x 194 um (719 rows of 5,741 sites, 310.0 x 194.1 um).
With the 168,858-cell netlist the floorplan reported::

    [INFO IFP-0102] Core area:                        60183.018 um^2
    [INFO IFP-0103] Total instances area:             43634.993 um^2
    [INFO IFP-0104] Effective utilization:                0.725

That is before taps and before the scan swap, which adds about 0.07 um2 a flop (34,275 flops). A placement
at the planned density of 0.6 can't take it, so global placement was not run on it.

We kept the aspect ratio of 1.6 and sized the core for about 50% after placement: 24,600 to 27,200 um2 of
cells with scan and the first repair, 20,129 um2 of macros, so about 100,000 um2, or 400 x 250 um.
The macro x positions and the north and south pin spans stretch with the width. The FIFO stays in the
45 um link band, the north-east reorder buffer stays flush with the east edge, and west and east pins stay
below 160 um.

=============  ===========  =====================  ===========================
Outline        Core (um2)   Utilization            Result
=============  ===========  =====================  ===========================
310 x 194      60,183       72.5% at floorplan     not placeable
400 x 250      100,003      47.3% after placement  placed, see the next record
=============  ===========  =====================  ===========================

The shortened revision takes its strip off this outline's north edge, for 56%.
