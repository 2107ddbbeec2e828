Sign-off timing on the first GDS
================================

The sign-off timing group (``signoff run signoff/apure_dsc.toml --only timing``) ran on the filled layout of the
full-pass record, with parasitics extracted by sign-off itself, in both modes at SS, TT and FF. It took 26 minutes
for the slack, electrical, parasitics and corners checks. Setup is met in every mode and corner. Hold and the port
buffers are not.

===========  ===========  ==================  ==================
Mode         Corner       Worst setup (ns)    Worst hold (ns)
===========  ===========  ==================  ==================
func         SS           +0.0576             -0.0064
func         TT           +0.3716             +0.0003
func         FF           +0.5043             +0.0006
shift        SS           +0.9318             -0.0341
shift        TT           +1.0383             -0.0260
shift        FF           +1.0971             -0.0219
===========  ===========  ==================  ==================

The report's failing lines::

    fail hold/func/SS: -0.006432 ns (at least 0), scan_in[5] to g_engine[2].u_engine.u_above_context.difference[2][0][0]$_DFFE_PP_/SI
    fail hold/shift/SS: -0.034062 ns (at least 0), lnk_rst_n to u_link_reset_sync.stage1$_DFF_P_/D
    fail port_buffers: 39 ports meet logic with no buffer or pad between: dsi0_ready, dsi1_ready, haddr[0], ...

Two causes show. The flow repaired hold at FF only, while sign-off also checks hold at SS, where a scan input that
enters a chain directly and the link reset into its synchronizer are the short paths. And the flow leaves inputs
that go straight to logic without a port buffer, which the electrical check asks for. The fixes are hold repair at
both corners with the scan inputs and the reset pins included, and port buffers on every input (``buffer_ports``
before repair). Both belong in the next layout round; neither was run here.

Not run in this record: the clocks, sdc, constrained and exceptions checks of the same group had not finished when
the record was written, and the rest of a whole sign-off run (function, logic, layout and decks) was not started.
