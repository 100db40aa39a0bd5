r06: clock layers and rules (failed)
====================================

Two changes aimed at the detoured clock net of r05, each tried alone on the
same placement and tree, ended in global routing::

    [WARNING GRT-1285] 966 nets must cross the edge of the area from (0.0, 400.2) to (483.0, 690.0) um,
    but at these settings the router counts 693 tracks across it, so the route can't finish.

* Clocks on met1 to met4, as the signals, so that met1 could carry them
  along the channel.
* No wider rule on any clock net (``-apply_ndr none``).

With the stock capacity cut of 20% on met1 and met2 the router still counted
only 867 tracks across that edge. With clocks on met3 and met4 and the
default rules, the same placement routes, because the router then sends the
clock nets that do not fit round the die's margin. The cut at x = 483 um is
where the west end of the channel under bank 0 opens into the west gap, and
the 966 nets across it are the floorplan's to relieve. Both changes were
taken back.
