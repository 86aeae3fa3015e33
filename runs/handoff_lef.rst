Hand-off LEF antenna figures and supply pins
============================================

The hand-off LEFs of the release build came straight from ``write_abstract_lef
-bloat_occupied_layers``. No signal pin had an antenna value, and the top's VDD and VSS pins held
the whole grid (Metal1 rails, Metal5 straps, TopMetal1 and TopMetal2 straps and some 32,400 vias),
so a chip could not tell the twelve taps from the rest. The top's LEF could also be read only
with the flow platform's technology LEF: with the kit's own, OpenROAD's ``read_lef`` stopped with
``missing VIA GENERATE rule viagen56`` (and ``viagen67``) and discarded the file (ODB-0292).

``make handoff-LEVEL`` now writes the abstract to ``LEVEL.lef.abstract``, and
``flow/scripts/handoff_lef.py`` writes ``LEVEL.lef`` from it with the antenna figures of every signal
pin and the supply pins that the next level connects to (integration notes, section *Hand-off
views*). ``scripts/handoff_lef_check.py`` then reads the LEF back with OpenROAD's LEF reader and
fails the target on a signal pin with neither a gate nor a diffusion area. At the top, only the
TopMetal2 taps remain as pins, and the TopMetal2 straps outside them are written as obstruction,
shape by shape. The dropped grid took its vias with it, so the LEF defines none.

Run
---

The final databases, SPEF, GDS and netlists of both levels, the partition's views and the top's
``supply_taps.txt`` were copied from the release build into a build folder of their own, and
``make handoff-dpe_channel handoff-elkins_dpe`` was run there, with ``-o`` on the copied final files
so that make would not rebuild them, and four threads a session. Both targets took 76 s together.
Every view other than the LEF came out byte for byte equal to the release build's. A last edit of
the writer changed no output: the LEF targets, run again on the sources of ``8c435a2``, took 21 s and
wrote the same two files.

.. list-table::
   :header-rows: 1

   * - LEF
     - signal pins
     - with ``ANTENNAGATEAREA``
     - with ``ANTENNADIFFAREA``
     - with either, read back
     - VDD and VSS pin shapes
     - TopMetal2 obstruction
   * - ``dpe_channel``, release
     - 131
     - 0
     - 0
     - 0
     - 17 and 17 on TopMetal1
     - none
   * - ``dpe_channel``, new
     - 131
     - 75
     - 56
     - 131
     - 17 and 17 on TopMetal1
     - none
   * - ``elkins_dpe``, release
     - 212
     - 0
     - 0
     - 0
     - 16,861 and 17,100, of which 16,099 and 16,309 vias
     - cover of the outline
   * - ``elkins_dpe``, new
     - 212
     - 69
     - 143
     - 212
     - 6 and 6 on TopMetal2
     - 66 rectangles

Every input reaches buffer or delay-cell inputs alone and carries a gate area from 0.1092 um2 (one
``sg13g2_dlygate4sd3_1``) to 2.9016 um2 (the partition's ``clk``, two clock buffers). Every output is
driven by an ``sg13g2_buf_1`` and carries 0.7086 um2 of diffusion. No pin has both. The partial metal
area on the pin's layer runs from 1.373 to 5.909 um2 in the partition and from 0.317 to 8.729 um2 at
the top (``stream_data[82]``). The partition's supply pins are unchanged, and its TopMetal1 cover
obstruction went away, since TopMetal1 holds nothing there but those pins.

The top's supply pins, in um, are each tap's 12 um square of its strap:

.. list-table::
   :header-rows: 1

   * - pin
     - TopMetal2 rectangles (x1 y1 x2 y2)
   * - VDD
     - 838.8 17.34 850.8 29.34, 2528.4 17.34 2540.4 29.34, 4218 17.34 4230 29.34,
       838.8 1075.32 850.8 1087.32, 2528.4 1075.32 2540.4 1087.32, 4218 1075.32 4230 1087.32
   * - VSS
     - 838.8 35.34 850.8 47.34, 2528.4 35.34 2540.4 47.34, 4218 35.34 4230 47.34,
       838.8 1093.32 850.8 1105.32, 2528.4 1093.32 2540.4 1105.32, 4218 1093.32 4230 1105.32

The partition's are its TopMetal1 straps, 8.8 um wide and 17 a rail. The west edges of the VDD straps
lie at x = 59.02 um and every 75.6 um up to 1,193.02 um, with the end strap at 7.72 um, and those
of VSS at 21.22 um and every 75.6 um up to 1,155.22 um, with the end strap at 1,219.92 um. VDD
runs from y = 7.34 to 775.53 um, and VSS from 7.34 (two straps from 6.93) to 775.12 um.

Read-back
---------

.. list-table::
   :header-rows: 1

   * - reader
     - technology LEF
     - ``dpe_channel.lef``
     - ``elkins_dpe.lef``
     - release ``elkins_dpe.lef``
   * - OpenROAD ``read_lef`` (Tcl)
     - kit
     - one macro
     - one macro
     - discarded, ODB-0292
   * - OpenROAD ``read_lef`` (Tcl)
     - flow platform
     - one macro
     - one macro
     - one macro
   * - KLayout 
     - kit
     - outline, 131 Metal4 pins, 34 TopMetal1 pins
     - outline, 178 Metal3 and 34 Metal4 pins, 12 TopMetal2 pins, 66 TopMetal2 obstructions
     - not read

The check's own lines on the new files::

    dpe_channel: 131 of 131 signal pins with antenna values
    HANDOFF LEF PASS
    elkins_dpe: 212 of 212 signal pins with antenna values
    HANDOFF LEF PASS

Bad inputs
----------

The check failed on the release LEFs, with ``0 of 131`` and ``0 of 212`` and one ``FAIL`` line a
pin. The committed case ``tests/cases/handoff_lef_no_antenna.lef`` is a macro of three signal pins in
which ``enable`` carries a partial metal area but neither gate nor diffusion area.
``tests/cases/handoff_lef_no_antenna.sh`` (in ``make ci``) passes only if the check exits non-zero
and reports exactly that pin::

    handoff_case: 2 of 3 signal pins with antenna values
    FAIL: handoff_case/enable: signal pin without gate or diffusion area
    HANDOFF LEF FAIL: 1 pins

With a gate area added to ``enable`` in a copy, the check passed with ``3 of 3``. The writer was run
once on the partition with a copy of the kit's cell LEF from which the antenna lines of
``sg13g2_dlygate4sd3_1`` were removed. It stopped with exit 1 and
``error: sg13g2_dlygate4sd3_1/A on net acq_run has no antenna value in its LEF`` and wrote no LEF.

Not checked
-----------

- No chip-level antenna or routing run used the new LEFs. Nothing shows a router reaching the taps.
- The partial metal area counted only the pin's own layer up to its first via. Metal on other layers
  of the pin's net inside the level was not given. The next section replaces it.
- No top port reaches a partition or SRAM pin directly, so the partition's hand-off LEF and the
  SRAM LEFs supplied no figure to the top's LEF in this build, although the writer reads them.
- ``make ci`` was not run as a whole, since its placement run needs eight threads. The new case was
  run alone.
- Sign-off was not run again. Neither level's sign-off reads the hand-off LEF.

Per-layer figures in the partition abstract
-------------------------------------------

The abstract that the top's flow reads (``views/dpe_channel.lef``) had no antenna values at all, and
the hand-off LEF gave partial metal only on the pin's own layer. A gate behind a partition input is
reached through the partition's Metal1 to Metal3 first, so on a delay-cell input of 0.1092 um2 each
um2 of that metal adds 9.2 to the cumulative ratio that the top's router never saw.

``flow/scripts/handoff_antenna.py`` now writes every signal pin's figures from the level's routed
database: the gate area of the cells that the pin's net reaches, the diffusion area of its drivers,
and one ``ANTENNAPARTIALMETALAREA`` and one ``ANTENNAPARTIALCUTAREA`` for each metal and via layer
that the net uses inside the level (wires, via enclosures and the cells' own pin shapes, as a union
per layer). A macro on the net adds the partial areas of its own LEF. The view rule in
``flow/elkins_dpe/rules.mk`` runs it right after the view session, checks the result with
``scripts/handoff_lef_check.py`` and only then puts the LEF in place. The hand-off LEF of the
partition copies these lines from the view (``--antenna``), and ``flow/scripts/handoff_lef.py`` stops
if its own database gives other figures, so both files carry the same numbers. The top's hand-off
LEF uses the same writer.

The check now also requires, on every pin with a gate or diffusion area, a partial metal area on
every metal layer from Metal1 up to the pin's layer and a partial cut area on every via layer
between them, each on a layer of the right type, given once and above zero.

Both LEF targets were run with ``make`` in a copy of the sources outside the checkout, on the
release 1.1 partition database (``-o`` on ``final.odb`` and ``final.spef``, three threads). The view
took 15 s. Apart from the antenna lines both LEFs are byte for byte equal to the release files, and
so is the top's hand-off LEF written from the release top.

.. list-table::
   :header-rows: 1

   * - LEF
     - signal pins
     - metal layers a pin
     - partition's own ratio below the pin (Metal1 to Metal3)
     - own ratio on every layer
   * - ``dpe_channel`` view, release
     - 130
     - none
     - not given
     - not given
   * - ``dpe_channel`` view and hand-off, new
     - 130
     - 4 or 5 (``clk`` reaches Metal5)
     - 0.9 to 44.3, median 8.5 (``rec_addr[5]`` highest)
     - up to 59.4 (``rec_addr[3]``)
   * - ``elkins_dpe`` hand-off, new
     - 212
     - 3 to 5
     - 1.9 to 58.1, median 21.5
     - up to 88.8

The check's lines::

    dpe_channel: 130 signal pins, 74 with gate area, 56 with diffusion area, up to 5 metal layers a pin
    dpe_channel: 130 of 130 signal pins with antenna values, 130 with partial areas on every layer down to Metal1
    elkins_dpe: 212 of 212 signal pins with antenna values, 212 with partial areas on every layer down to Metal1

The release hand-off LEF of the partition now fails it, with 260 ``FAIL`` lines (Metal1 to Metal3 and
Via1 to Via3 missing on each of the 130 pins). The new case ``tests/cases/handoff_lef_single_layer.lef``
(run by ``handoff_lef_single_layer.sh``) gives ``data_in`` partial metal on its own layer only and
puts a cut area of ``enable`` on Metal2. The check exits 1 with::

    handoff_case: 3 of 3 signal pins with antenna values, 1 with partial areas on every layer down to Metal1
    FAIL: handoff_case/data_in: no partial metal area on Metal1 Metal2
    FAIL: handoff_case/data_in: no partial cut area on Via1 Via2
    FAIL: handoff_case/enable: partial cut area on Metal2, which is not a cut layer
    FAIL: handoff_case/enable: no partial metal area on Metal2
    HANDOFF LEF FAIL: 2 pins

``handoff_lef_no_antenna.lef`` got full per-layer figures on its two good pins, so it still fails on
``enable`` alone. With one Metal1 figure of ``acq_run`` changed in a copy of the view, the hand-off
writer stopped with ``error: 1 signal pins whose antenna lines in view_doctored.lef differ from this
database's: acq_run`` and wrote nothing.

What OpenROAD does with the figures is in the record of the strict antenna check. No top was built
on the new view, and ``handoff_lef_single_layer.sh`` is not yet a step of ``make ci``.
