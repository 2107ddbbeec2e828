Release 1.1
===========

Release 1.1 is commit ``28072a2``. ``make signoff`` ran as one command in a clean clone of it, with
``SIGNOFF_ARGS=--release``, an empty ``build/`` link and an empty home folder: the four-state reset check, the
base, the shortened revision and ECO 1 to GDS, the project's own checks on the base and on the layout after
ECO 1, and the whole sign-off runs of ``apure_dsc_short_eco1`` and ``apure_dsc``, one after the other, each with
8 jobs and the release bars. The RTL is the frozen one of commit ``f645e2e``. A CI run (``.ci/run``) on a clean
clone of the same commit shared the machine with the layout steps and passed in 16 min 6 s. Nothing else ran beside
the whole runs.

The command took 3 h 21 min (12,032 s), and its largest process held 28.0 GB (``/usr/bin/time -v``, maximum resident set size).

=========================  ========  ====================================================================
Step                       Seconds   Result
=========================  ========  ====================================================================
reset check                0         ``RESET CHECK PASS``
layout, base               584       base to GDS
layout, shortened          463       the ECO's start, ``5_2_route``, and the revision's own GDS
layout, ECO 1              75        412 hold buffers, routed, filled, GDS
floorplan, base            5         10 of 10
clocks, base               39        the clock report
scan, base                 7         16 of 16 chains shift, longest 2,349 of 2,500
equivalence, base          119       ``EQUIVALENT``
pin order, base            5         equal to ``doc/pins/apure_dsc.csv``
floorplan, ECO 1           14        10 of 10
clocks, ECO 1              44        the clock report
scan, ECO 1                15        16 of 16 chains shift
equivalence, ECO 1         113       ``EQUIVALENT``
pin order, ECO 1           8         equal to ``doc/pins/apure_dsc_short_eco1.csv``
pin order, ECO and start   0         the same order as ``doc/pins/apure_dsc_short.csv``
pins, ECO 1                9         384 west, east and south pins identical, 37 north pins in order
sign-off, ECO 1            5,391     ``SIGNOFF PASS apure_dsc_short_eco1: 30 passed``
sign-off, base             5,141     ``SIGNOFF PASS apure_dsc: 29 passed``
=========================  ========  ====================================================================

The verdict lines::

    SIGNOFF PASS apure_dsc_short_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS apure_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` the ``record`` check compares each run's main figures with ``runs/signoff.csv``. It passed 16 of
16 figures on the layout after ECO 1, against the rows that its ``--record`` run on the layout of ``4b1ffb2`` wrote
(``runs/eco1.rst``), and 16 of 16 on the base. The figures of the layout after ECO 1 are therefore those of
``runs/eco1.rst``, and those of the base are those of release 1.0. The frozen check passed all seven items against
the shortened revision's ``5_2_route.def`` that the same run rebuilt. Lines from the reports::

    apure_dsc_short_eco1  setup/func/SS pass 0.030109 ns (at least 0), g_engine[3].u_engine.line[8]... to
                          g_engine[3].u_engine.u_rate_control.range[3]...
    apure_dsc_short_eco1  hold/func/FF pass 0.011995 ns (at least 0), u_packetizer_1.gear_data[136]... to
                          u_packetizer_1.gear_data[201]$_DFFE_PP_/SI
    apure_dsc_short_eco1  hold/func/SS pass 0.02324 ns (at least 0)
    apure_dsc_short_eco1  hold_slack_ns pass 0.011995 (at least 0.01)
    apure_dsc_short_eco1  die_area_um2 pass 81138 (at most 81200)
    apure_dsc_short_eco1  drop/VSS pass 2.3022 % (at most 3), 14.5 mV at u_stream_fifo.u_fifo_low.u_macro
    apure_dsc_short_eco1  frozen: ports, logic, pins, pin_order, outline, clock_tree, placement: 0 changes each
    apure_dsc             setup/func/SS pass 0.02853 ns (at least 0), g_engine[1].u_engine.u_above_context.pair_sad[1][3]...
    apure_dsc             hold/func/FF pass 0.005582 ns (at least 0), hwdata[10] to u_ahb_regs.hrdata[10]$_DFFE_PP_/D
    apure_dsc             drop/VSS pass 2.2698 % (at most 3), 14.3 mV at u_stream_fifo.u_fifo_low.u_macro
    apure_dsc             die_area_um2 pass 90782 (at most 91000)

MD5 sums of the layouts that this run built, for later rebuilds to compare with:

==================================================  ================================
File                                                MD5
==================================================  ================================
``build/apure_dsc/6_final.def``                     ``0345a115101adb52756c14db0a486c53``
``build/apure_dsc_short/5_2_route.def``             ``ebe4bc1817f512b9af58744f7fde6935``
``build/apure_dsc_short/6_final.def``               ``5e27bbf1b0c34636efcf8d5ed2f7f820``
``build/apure_dsc_short_eco1/6_final.def``          ``279b19c1f51977843aed84726fd5d51d``
``build/apure_dsc_short_eco1/6_final.v``            ``b0b5904ca98fc44c6331a587a94085df``
==================================================  ================================

Both runs' mutant draws caught 28 of 30 and 18 of 20, with the same four survivors as before (4, 28, 102 and 104),
and coverage stood at 98.4% of lines and 97.3% of branches.

Views from the same checkout
----------------------------

``make signoff`` does not build the hand-off views. Once it had ended, the commands that the README gives for them
ran in the same clone, on the layouts that the release run had built, with nothing changed in the checkout:

==================================================  ======================================================
Command                                             Result
==================================================  ======================================================
``make views``                                      the base's views
``make views REVISION=short ECO=eco1``              the views of the layout after ECO 1
``make views-pin-check REVISION=short ECO=eco1``    ``PIN CHECK PASS``: 384 identical, 37 north in order
``make views REVISION=short``                       the shortened revision's views, for comparison
==================================================  ======================================================

The first three took 1 min 48 s together, and their largest process held 2.0 GB. The abstract LEF of the layout
after ECO 1 equals the shortened revision's byte for byte. Each Liberty model was written in a tool run of its own
corner, and the fast and slow models differ, as they should.

Not run in this command: the whole run of the shortened revision before the ECO, which stands in release 1.0's
record (``runs/release.rst``; ``SIGNOFF_SHORT=1`` adds it), and the ``frozen`` check on the base, which has no
start database. The kit has no antenna rules and no LVS
deck, so ``antenna`` is not applicable and ``lvs`` traced the GDS's metal to the cells' pins without extracting
devices.
