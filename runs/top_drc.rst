Top DRC run time and row breaks
===============================

The top's DRC with the kit's extra rules had no verdict in any earlier session. The sign-off splits
the deck into rule groups that run side by side, and on the fifth build's GDS (sources of ``75d40c8``)
the groups back, front, wells, extra1, extra2, extra3 and extra5 finished within 28 minutes, while
extra0 (well, diffusion, gate, implant and contact rules) and extra4 (the latch-up rules LU.c and
LU.c1) ran single-threaded for over two hours. The partition's whole run takes 19 minutes for the
same two groups.

Cause
-----

The sign-off checks the top with each partition as a black box, so the top's GDS holds the strip
alone: 68,843 merged diffusion shapes against the partition's 64,891. The difference is their
length. Every row cell has tie diffusion under both rails, and abutting cells merge it, so each row
of the strip became one shape across the whole core.

.. list-table::
   :header-rows: 1

   * - GDS
     - longest merged diffusion
     - shapes over 500 um
     - vertices in them
   * - partition (sources of ``d92f1a3``)
     - 1,226.4 um
     - 165
     - 500,824
   * - top, fifth build
     - 5,048.6 um
     - 84
     - 1,212,888
   * - top, rows broken (``make signoff`` run below)
     - 632.2 um
     - 560
     - 1,181,322

LU.c grows each tie contact inside its diffusion in steps of 0.21 um up to 6 um, and every step is a
sizing and a Boolean operation against the merged diffusion. A few such steps on the strip's
diffusion, timed with the KLayout Python module on one thread, showed how their time follows the
shapes' length:

.. list-table::
   :header-rows: 1

   * - strip diffusion
     - three grow steps (s)
   * - rows as built, 5,049 um
     - 578.5
   * - cut every 1,260 um
     - 176.4
   * - cut every 630 um
     - 107.5

The deck runs 29 such steps for LU.c and again for LU.c1, which matches the hours seen. The
machine was shared during these runs (load average 9 to 23 on 15 cores), which slows a
single-threaded group by a fraction, not by the factor seen. The partition's GDS inside the top was
not the cause, since the sign-off leaves it out of the top's check.

Fix
---

The top floorplan breaks every strip row over the middle of each partition and of each channel
between partitions, seven places in all, with a gap of six sites (2.88 um). The n-wells of the cells
on either side then stand 2.4 um apart, well above the 0.62 um of NW.b. The longest row is 632 um, and
every segment crosses eight TopMetal1 straps, so its rails stay fed.

Result
------

The second ``make signoff`` run (``runs/make_signoff.rst``) checked the top with the broken rows, on
the same shared machine (load average 9 to 14). Every rule group finished, with no marker.

.. list-table::
   :header-rows: 1

   * - rule group
     - fifth build, rows as built
     - rows broken
   * - back, front, wells, extra1, extra2, extra3, extra5
     - 8 to 28 min
     - 4 to 20 min
   * - extra0 (wells, diffusion, gate, implant, contact)
     - 243 min (14,577 s), no marker
     - 32.6 min
   * - extra4 (latch-up)
     - not finished after 299 min, stopped
     - 39.9 min (2,393 s)

The whole top run took 50 minutes (2,994 s), and the drc check was the last to end. The top therefore keeps the
kit's extra rules in its sign-off. The fifth build's figures come from the sixth whole top run
(sources of ``517a4e9``), which was stopped when extra4 had run for five hours, and the broken rows'
figures from the second ``make signoff`` run (sources of ``be846c2``). Both ran beside other builds.
