r02: north pins by group
========================

The floorplan places the pins before any cell stands, and in r01 the placer
then followed them: 238 of the 264 slot pins went to the east north gap. We
tried to spread the north pins over the three gaps by group, about 134 a gap,
from a copy of the pin step. Each placement was clocked and globally routed.
All three ran short of tracks across one cut of the channel::

    [WARNING GRT-1285] 1043 nets must cross the edge of the area from (0.0, 0.0) to (1994.1, 1090.7) um,
    but at these settings the router counts 693 tracks across it, so the route can't finish.

================================================ ============ ====================================
west, middle, east gap                           WNS placed   global route
================================================ ============ ====================================
pins by wire length (as built): 2, 165, 238+     0.673 ns     complete, 0 edges short
slots 0-3, redirect and update, slots 4-7        0.669 ns     1,043 nets over 693 tracks at x = 1994
slots 0-3, slots 4-7, redirect and update        0.244 ns     1,743 nets over 1,388 tracks at x = 483 to 690
redirect and update, all slots, packet fields    0.200 ns     1,927 nets over 1,489 tracks at x = 580 to 1139
================================================ ============ ====================================

Wherever the slot pins go, the issue queue and aligner follow, and the
channel next to that gap fills. The pin step was put back as it was. The
channel's horizontal capacity (met1 and met3 over 274 um) is the limit of
this floorplan, and the floorplan owner has the figures above.
