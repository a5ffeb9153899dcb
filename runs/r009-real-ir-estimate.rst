r009-real-ir-estimate: static drop of the grid at placement
============================================================

The grid (met1 rails, met4 straps of 1.6 um at a 27.14 um pitch, met5 straps of 1.6 um at a 27.2 um
pitch crossing the SRAMs, supply pins at the met5 strap ends on the west and east edges) was given
the placed design of r008 with an activity of 0.2 on every net and 4 mW on each SRAM, at ss (1.60 V),
fed only at the supply pins (``make ir-estimate``)::

    Total power      : 7.11e-02 W
    Worstcase IR drop: 5.88e-03 V
    Percentage drop  : 0.37 %

The same figure came out for VSS. The plan allows 3% per rail, so the grid has ample margin. The
margin could buy routing room later (a wider met4 pitch), but nothing is changed before routing shows
a need.

Unchecked: the workload's real activity, the typical corner that sign-off uses, and the current
density limits.
