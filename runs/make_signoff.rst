Both revisions from a clean checkout
====================================

``make signoff`` ran as one command in a clean clone of commit ``4098991``, with ``SIGNOFF_ARGS=--record`` and no
other whole run on the machine: the four-state reset check, both revisions to GDS, the project's own checks on
each, the pin comparison of the shortened revision with the base, and then the whole sign-off run of the shortened
revision followed by that of the base, each with 8 jobs. The RTL is the frozen one of commit ``f645e2e``.
``--record`` was given because ``runs/signoff.csv`` had no row for ``apure_dsc_short`` yet. A CI run on a clean
clone of the same commit shared the machine with the layout steps.

The command took 4 h 35 min, and its largest process held 28.7 GB (``/usr/bin/time -v``, maximum resident set
size).

=========================  ========  ====================================================================
Step                       Seconds   Result
=========================  ========  ====================================================================
reset check                1         RESET CHECK PASS
layout, base               590       ``6_final.def`` and ``6_final.v`` byte-identical to ``d425587``'s
layout, shortened          537       byte-identical to the layout judged in ``runs/short_revision.rst``
floorplan, base            6         10 of 10 (48.0% at placement, longest chain 2,349 of 2,500)
clocks, base               57        core_clk 83.7 ps skew at SS, port registers within 25.3 ps
scan, base                 10        16 of 16 chains shift, 2,605 cycles
equivalence, base          154       EQUIVALENT
pin order, base            4         equal to ``doc/pins/apure_dsc.csv``
floorplan, shortened       11        10 of 10 (53.7% of 56% at placement, aspect 1.79)
clocks, shortened          56        core_clk 72.5 ps skew at SS, port registers within 40.3 ps
scan, shortened            12        16 of 16 chains shift, 2,605 cycles
equivalence, shortened     152       EQUIVALENT
pin order, shortened       9         equal to ``doc/pins/apure_dsc_short.csv``
pins, shortened            8         384 west, east and south pins identical, 37 north pins in order
sign-off, shortened        7,216     ``SIGNOFF PASS apure_dsc_short: 29 passed``
sign-off, base             7,734     ``SIGNOFF PASS apure_dsc: 28 passed``
=========================  ========  ====================================================================

The verdict lines::

    SIGNOFF PASS apure_dsc_short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS apure_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the figures of each revision into ``runs/signoff.csv`` and compared none, as ``--record`` does.
The base's rows came out equal to those of whole run 2 on ``d425587``, figure for figure. The shortened revision's figures are in ``runs/short_revision.rst``.

Not run: ``--release``, so the release bars were not applied, and the hand-off views, which ``make signoff`` does
not build.
