Refusal of each PPS format field at the ports
=============================================

*Apure-DSC codec subset*, list *Refusal rules*, refuses a PPS whose ``dsc_version`` is not 0x12, whose
``bits_per_component`` is not 8, whose ``convert_rgb`` is 0, or which sets ``native_420``, ``native_422``,
``simple_422`` or ``vbr_enable``. Until commit ``7a562d3`` the only refusal of a format field that reached the
ports in a test was ``bits_per_component`` 10 (cases ``refused`` and ``events``). A decoder that read
``vbr_enable`` from ``pps_bytes[8*4 - 2]`` instead of ``pps_bytes[8*4 + 2]`` in ``rtl/pps_decode.sv`` passed every
test of CI on commit ``0bd4c4a``: that bit is byte 3 bit 6, which is 0 whenever ``bits_per_component`` is 8, so
such a decoder takes a variable-bit-rate PPS as a good one. The RTL is not changed here.

The case
--------

``formats`` (``model/make_cases.py``) sends seven one-line frames with three blanking lines each, lines every 500
link clocks, lanes unskewed. Frames 0 to 5 carry a PPS that is good but for one field: ``vbr_enable`` 1,
``simple_422`` 1, ``native_422`` 1, ``native_420`` 1, ``convert_rgb`` 0 and ``dsc_version_minor`` 1, in that
order, with random bytes as slice data. The case generator has the model decide each outcome, and each is refused.
Frame 6 carries the good PPS and a texture and must be decoded exactly. The bench expects each port's only frame
to start inside link frame 6 and to equal the model's words, and at the end ``pps_refused`` and no other event in
``IRQ_STATUS`` and ``REFUSED_COUNT`` 6. It does not judge ``FRAME_COUNT`` in a case with refused frames. The case joins the bench run ``+test=stream
+case=tu86,history,parity,truncated,ppsgap,ppslate,ppsshort,ppsend,formats``. The other cases regenerate
unchanged.

Results
-------

On the RTL of ``0bd4c4a`` with the case, ``signoff run signoff/apure_dsc.toml --only lock,bench`` reads ``PASS
bench 17 of 17 items passed``. The same command on a copy whose line 65 of ``rtl/pps_decode.sv`` reads
``assign field_vbr_enable = pps_bytes[8*4 - 2];`` reads ``FAIL bench 16 of 17 items passed``, and the stream run
gives::

    BENCH ERROR at 485001.560 ns: dsi0 starts expected frame 0 at link word 1525, outside link frame 6 (words 13502 to 15505)
    BENCH ERROR at 485001.560 ns: dsi1 starts expected frame 0 at link word 1525, outside link frame 6 (words 13502 to 15505)
    BENCH ERROR at 557203.130 ns: IRQ_STATUS read 00000024, expected 00000004 under mask 000000ff
    BENCH ERROR at 557203.130 ns: REFUSED_COUNT read 00000005, expected 00000006 under mask ffffffff
    BENCH FAIL 4 errors

Frame 0, the ``vbr_enable`` frame, was decoded from its random bytes, which also raised ``rate_buffer_error``
(bit 5 of ``IRQ_STATUS``).

A probe, not committed, ran the same bench step on five more copies of the RTL, each with one other field of the
case held at the value that is accepted. Each copy failed the stream run on the frame of its own field.

=========================================================  =====================================  ========
Copy of ``rtl/pps_decode.sv``                              First frame decoded (link word)        Errors
=========================================================  =====================================  ========
``field_vbr_enable = pps_bytes[8*4 - 2]``                  frame 0 (1525)                         4
``field_simple_422 = 1'b0``                                frame 1 (3525)                         4
``field_native_422 = 1'b0``                                frame 2 (5525)                         4
``field_native_420 = 1'b0``                                frame 3 (7525)                         3
``field_convert_rgb = 1'b1``                               frame 4 (9525)                         4
``format_ok_q <= 1'b1`` in place of the version compare    frame 5 (11525)                        4
=========================================================  =====================================  ========

Where three errors are listed, the decoded random frame raised no decode error, so ``IRQ_STATUS`` matched and only
the two ports and ``REFUSED_COUNT`` failed.

``.ci/run`` on a clean clone of ``109de5e``, the commit that adds ``formats`` to the bench run, passed 12 of 12
checks in 571 s. Its sign-off steps read ``bench`` 17 of 17, lines 98.2% and branches 97.5% covered, and mutants
93.3% of the main draw and 100% in control logic, with the same two survivors as release 1.2 (4 and 28). The new
case does not change these three figures.

Not checked
-----------

The other rows of the list *Refusal rules* still reach the ports in no test: ``pic_width`` and ``slice_width``
other than 7680 and 1920, a ``bits_per_pixel`` outside the five accepted rates, a ``chunk_size`` that does not
match ``bits_per_pixel``, a ``pic_height`` that is not a multiple of ``slice_height`` or a zero height, a
``range_max_qp`` above 15, and an ``rc_bits`` below the rate model's need. The rule on ``rc_bits`` above the
largest that fits the rate buffer is tried by ``rclimit``. Each refused frame of ``formats`` changes one field only,
so a decoder that refused on a wrong combination of fields may still pass.
