Fill and GDS
============

The block is filled and streamed from the clean route of the register-file pins record. ``make fill``
(17 seconds, 8 threads) places decap and filler cells in every gap of the rows, joins their supply pins
with ``global_connect``, checks the routes again and writes ``6_final.odb``, ``6_final.def`` and the netlist
``6_final.v``. ``make gds`` (35 seconds) reads that DEF in KLayout with the platform's layer map and the
three cell libraries' GDS, and writes ``6_final.gds``.

Fill. The kit's fillers alone took 1,810,959 cells and made a DEF of 346 MB. With decap cells placed
first the count fell to 283,408 and the DEF to 216 MB. The router's check after the decap cells found no
marker, so they stay. Each threshold voltage needs fillers of its own, because the filler must match the
implant of the row piece it closes.

==========  =======  ===========
Cell        Count    Note
==========  =======  ===========
DECAPx10    131,356
DECAPx6     16,454
DECAPx4     12,950
DECAPx2     23,198
DECAPx1     17,071
FILLER      35,013
FILLERxp5   47,366
all         283,408  L 15,927, R 260,023, SL 7,458
==========  =======  ===========

The netlist ``6_final.v`` is the routed netlist with the fill cells added, and the equivalence check proves
it equal to the RTL (``make equivalence EQ_NETLIST=build/apure_dsc/6_final.v``, 2.3 minutes). The check
read ``rate_buffer`` as the synthesis netlist had it, before the fix that keeps four units of the next
slice's head, through a copy given in ``RTL_FILES``.

GDS. The standard cells come from their own GDS, and the twelve memories have no layout in the kit, so the
three macro masters stream as empty cells. ``GDS_ALLOW_EMPTY`` (``fake.*``) names the only cells that may
be empty, and the script stops on any other. The LEFs are given by full path, and the script counts the
cuts of V2 to V6 in the top cell, because a LEF path that resolves wrongly drops the vias with a warning
only::

    empty cells: fakeram7_256x256 fakeram_256x64 fakeregfile_128x64
    V2 cuts: 695161
    V3 cuts: 226156
    V4 cuts: 94390
    V5 cuts: 54371
    V6 cuts: 43015
    wrote build/apure_dsc/6_final.gds: apure_dsc, 361 cells

The routing blockages (reserved M7 tracks and the V4 bar over the register-file pins) have no GDS layer and
are left out of the stream.

Layout checks. We ran the sign-off layout checks on ``6_final.def``
(``signoff run signoff/apure_dsc.toml --only routing,antenna,placement,macros,grid --out build/layout_check
-j 4``, 33 minutes, most of it in the routing check). The verdict is PARTIAL, as it must be with ``--only``,
and every check that ran passed:

=========  ======  =====  ====================================================================
Check      Result  Items  What it found
=========  ======  =====  ====================================================================
placement  pass    4      all placed and inside, check_placement clean, taps within 12.42 um
macros     pass    15     inside, on grid, no overlap, supplies reached, LEF, Liberty and model
                          agree for all three masters
grid       pass    7      both supply nets fed and whole, no supply pin left off its net
routing    pass    6      0 rule violations, 0 opens of 167,221 signal nets, 0 shorts, nothing
                          outside the die, signals up to M7, supplies up to M9
antenna    n/a     0      the kit has no antenna rules
=========  ======  =====  ====================================================================

The routing check notes that nets with a non-default rule were held to the LEF's spacing, not the rule's.
The router wrote 8 um of such wire as TAPER, at the one place where the doubled spacing of the clock roots
could not be kept. The rule check ran on tiles of 17 um and again on tiles of 21 um. The two passes reported
428 and 50 markers, none of them at the same place, and the rules item counts 0, so all of them were the
false markers that a bare check reports at its tile edges.

Not run: the DRC deck and LVS on the GDS, sign-off timing, power and IR drop, and a whole sign-off run.
