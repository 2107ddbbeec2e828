Release 1.0
===========

Release 1.0 is commit ``83e200a``. ``make signoff`` ran as one command in a clean clone of it,
with ``SIGNOFF_ARGS=--release``, an empty ``build/`` link and an empty home folder: the four-state reset check,
both revisions to GDS, the project's own checks on each, the pin comparison of the shortened revision with the
base, and the whole sign-off run of the shortened revision followed by that of the base, each with 8 jobs and the
release bars. The RTL is the frozen one of commit ``f645e2e``. A new-user trial of the view commands shared the
machine with the layout steps, and nothing else ran beside the whole runs.

The command took 4 h 17 min (15,448 s), and its largest process held 25.8 GB (``/usr/bin/time -v``, maximum
resident set size).

=========================  ========  ====================================================================
Step                       Seconds   Result
=========================  ========  ====================================================================
reset check                0         ``RESET CHECK PASS``
layout, base               602       ``6_final.def`` byte-identical to ``d425587``'s
layout, shortened          533       byte-identical to the layout of ``runs/make_signoff.rst``
floorplan, base            7         10 of 10
clocks, base               67        the same report as in ``runs/make_signoff.rst``
scan, base                 9         16 of 16 chains shift, longest 2,349 of 2,500
equivalence, base          155       EQUIVALENT
pin order, base            4         equal to ``doc/pins/apure_dsc.csv``
floorplan, shortened       12        10 of 10
clocks, shortened          72        the same report as in ``runs/make_signoff.rst``
scan, shortened            15        16 of 16 chains shift
equivalence, shortened     152       EQUIVALENT
pin order, shortened       9         equal to ``doc/pins/apure_dsc_short.csv``
pins, shortened            9         384 west, east and south pins identical, 37 north pins in order
sign-off, shortened        7,167     ``SIGNOFF PASS apure_dsc_short: 30 passed``
sign-off, base             6,635     ``SIGNOFF PASS apure_dsc: 29 passed``
=========================  ========  ====================================================================

The verdict lines::

    SIGNOFF PASS apure_dsc_short: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apure_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the ``record`` check compares each run's main figures with ``runs/signoff.csv``, and it passed
on both: 16 of 16 figures of the shortened revision and 16 of 16 of the base equal the recorded ones. The
figures of both revisions are therefore those of ``runs/make_signoff.rst``, and the README gives them. Both runs'
mutant draws caught 28 of 30 and 18 of 20, with the same four survivors as before (4, 28, 102 and 104), and
coverage stood at 98.4% of lines and 97.3% of branches. Lines from the two reports::

    apure_dsc_short  setup/func/SS pass 0.030109 ns (at least 0), g_engine[3].u_engine.line[8]... to
                     g_engine[3].u_engine.u_rate_control.range[3]...
    apure_dsc_short  hold/func/SS pass 0.00509 ns (at least 0), scan_in[5] to
                     g_engine[2].u_engine.u_above_context.difference[2][0][6]$_DFFE_PP_/SI
    apure_dsc_short  drop/VSS pass 2.3022 % (at most 3), 14.5 mV at u_stream_fifo.u_fifo_low.u_macro
    apure_dsc_short  die_area_um2 pass 81138 (at most 81200)
    apure_dsc        setup/func/SS pass 0.02853 ns (at least 0), g_engine[1].u_engine.u_above_context.pair_sad[1][3]...
    apure_dsc        hold/func/FF pass 0.005582 ns (at least 0), hwdata[10] to u_ahb_regs.hrdata[10]$_DFFE_PP_/D
    apure_dsc        drop/VSS pass 2.2698 % (at most 3), 14.3 mV at u_stream_fifo.u_fifo_low.u_macro
    apure_dsc        die_area_um2 pass 90782 (at most 91000)

Views from a clean checkout
---------------------------

A second clean clone of ``83e200a``, with an empty ``build/`` link and an empty home folder, ran the commands that
the README gives for the hand-off views, in this order, while the release run built its own layouts beside it.

==========================================  ========  ====================================================
Command                                     Seconds   Result
==========================================  ========  ====================================================
``make views``                              677       base to GDS and its views
``make views REVISION=short``               605       shortened revision to GDS and its views
``make views-pin-check REVISION=short``     0         ``PIN CHECK PASS``: 384 identical, 37 north in order
``make pin-check REVISION=short``           10        the same on the routed DEFs
``make pin-order``                          4         ``doc/pins/apure_dsc.csv`` unchanged
``make pin-order REVISION=short``           8         ``doc/pins/apure_dsc_short.csv`` unchanged
==========================================  ========  ====================================================

The trial took 21 min 44 s, and its largest process held 5.8 GB. Both ``6_final.def`` files equal those of the
release run and of ``runs/make_signoff.rst`` byte for byte. The LEF, the netlist, the SDCs, and the Liberty
models and SPEF of both corners of each revision equal the views of the working build byte for byte. The GDS files
differ from those only in their date stamps: compared record by record with the library and structure headers
left out, they are equal. ``git status`` showed no change afterwards.

Not run: the hand-off views inside ``make signoff``, which does not build them (the trial above did), and the
``frozen`` check on the base, which has no start database. The kit has no antenna rules and no LVS deck, so
``antenna`` is not applicable and ``lvs`` traced the GDS's metal to the cells' pins without extracting devices.
