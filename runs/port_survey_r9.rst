.. ============================================================================
.. port_survey_r9.rst : port groups of the top and the budget reference
.. ============================================================================

==========================================================================
Port survey of cluster-r9 and the reference of the input budgets
==========================================================================

1  Survey
=========

The routed top of run cluster-r9 was timed by ``flow/cluster/port_survey.tcl``
on its ``final.odb`` with the SPEF that sign-off extracted and the SS
libraries of the sign-off session, one session per mode. The SPEF is read
before the SDC and again after it, as sign-off does, and the session picks
the same reference registers (``u_load_split.level[4]`` for ``core_clk``,
``u_axi_regs.inject_copy[2]`` for ``axi_clk``). It reads the sign-off
figures exactly (-8.8 ps from ``load_valid``, -4.7 ps from
``result_ready``). Depth counts the cells strictly between the port and the
register or tile pin at the other end of the worst path, and gates are the
cells other than buffers and inverters.

The worst setup path of each port group at SS in the func mode is given
below.

=================  =========  =====  =========================  ================  =================  ====================  ======================  ================================================
Group              Direction  Ports  Budget                     Worst slack (ps)  Failing endpoints  Depth, gates / total  Worst port              Register
=================  =========  =====  =========================  ================  =================  ====================  ======================  ================================================
``west_in_*``      in         514    500 ps, core_clk           0.5               0                  0 / 4                 ``west_in_valid0``      ``u_tile0/outer_in_valid``
``east_in_*``      in         514    400 ps, core_clk           100.3             0                  0 / 4                 ``east_in_valid0``      ``u_tile1/outer_in_valid``
``west_out_*``     out        514    500 ps, core_clk           215.6             0                  0 / 1                 ``west_out_data0[57]``  ``u_tile0/outer_out_data[57]``
``east_out_*``     out        514    400 ps, core_clk           316.3             0                  0 / 1                 ``east_out_data0[57]``  ``u_tile1/outer_out_data[57]``
``load_valid``     in         1      450 ps, core_clk           -8.8              1                  7 / 10                ``load_valid``          ``u_load_split.load_ready$_SDFF_PN0_/D``
``load_data``      in         256    450 ps, core_clk           78.5              0                  0 / 7                 ``load_data[84]``       ``u_load_split.input_data[84]$_DFF_P_/D``
``load_ready``     out        1      450 ps, core_clk           205.8             0                  0 / 3                 ``load_ready``          ``u_load_split.load_ready$_SDFF_PN0_/QN``
``result_valid``   out        1      450 ps, core_clk           198.8             0                  0 / 3                 ``result_valid``        ``u_result_merge.result_valid$_SDFFE_PN0P_/QN``
``result_data``    out        256    450 ps, core_clk           148.3             0                  0 / 3                 ``result_data[241]``    ``u_result_merge.result_data[241]$_DFFE_PP_/QN``
``result_last``    out        1      450 ps, core_clk           187.5             0                  0 / 3                 ``result_last``         ``u_result_merge.result_last$_SDFFE_PN0P_/QN``
``result_ready``   in         1      450 ps, core_clk           -4.7              5                  4 / 8                 ``result_ready``        ``u_result_merge.skid_data[221]$_DFFE_PP_/D``
``s_axi_aw*``      in         16     900 ps, axi_clk            648.4             0                  3 / 6                 ``s_axi_awvalid``       ``u_axi_regs.s_axi_awready$_SDFF_PN0_/D``
``s_axi_awready``  out        1      900 ps, axi_clk            811.9             0                  0 / 3                 ``s_axi_awready``       ``u_axi_regs.s_axi_awready$_SDFF_PN0_/QN``
``s_axi_w*``       in         37     900 ps, axi_clk            570.4             0                  3 / 7                 ``s_axi_wvalid``        ``u_axi_regs.s_axi_wready$_SDFF_PN0_/D``
``s_axi_wready``   out        1      900 ps, axi_clk            822.9             0                  0 / 3                 ``s_axi_wready``        ``u_axi_regs.s_axi_wready$_SDFF_PN0_/QN``
``s_axi_bready``   in         1      900 ps, axi_clk            760.8             0                  2 / 7                 ``s_axi_bready``        ``u_axi_regs.s_axi_bvalid$_SDFF_PN0_/D``
``s_axi_b*``       out        3      900 ps, axi_clk            850.7             0                  0 / 2                 ``s_axi_bvalid``        ``u_axi_regs.s_axi_bvalid$_SDFF_PN0_/QN``
``s_axi_ar*``      in         16     900 ps, axi_clk            693.6             0                  3 / 7                 ``s_axi_arvalid``       ``u_axi_regs.ar_addr[2]$_DFFE_PP_/D``
``s_axi_arready``  out        1      900 ps, axi_clk            880.2             0                  0 / 2                 ``s_axi_arready``       ``u_axi_regs.s_axi_arready$_SDFF_PN0_/QN``
``s_axi_rready``   in         1      900 ps, axi_clk            776.8             0                  2 / 6                 ``s_axi_rready``        ``u_axi_regs.s_axi_rvalid$_SDFF_PN0_/D``
``s_axi_r*``       out        35     900 ps, axi_clk            807.7             0                  0 / 2                 ``s_axi_rdata[12]``     ``u_axi_regs.s_axi_rdata[12]$_DFFE_PP_/QN``
``irq``            out        1      900 ps, axi_clk            848.9             0                  0 / 2                 ``irq``                 ``u_axi_regs.irq$_SDFF_PN0_/QN``
``core_rst_n``     in         1      400 ps, core_clk           152.8             0                  3 / 8                 ``core_rst_n``          ``u_load_split.load_ready$_SDFF_PN0_/D``
``axi_rst_n``      in         1      400 ps, axi_clk            1243.1            0                  1 / 6                 ``axi_rst_n``           ``u_axi_regs.s_axi_arready$_SDFF_PN0_/D``
``scan_en``        in         1      none                       held constant
``scan_in``        in         20     100 ps, axi_clk, core_clk  313.1             0                  0 / 2                 ``scan_in[12]``         ``u_tile3/scan_in[0]``
``scan_out``       out        20     100 ps, axi_clk, core_clk  354.3             0                  0 / 3                 ``scan_out[15]``        ``u_tile3/scan_out[3]``
=================  =========  =====  =========================  ================  =================  ====================  ======================  ================================================

In the shift mode ``scan_in`` and ``scan_out`` have 9013.1 and 9054.3 ps of
slack through no gate, and ``scan_en`` is held by case analysis in both
modes.

2  Findings
===========

Of the six endpoints that failed at sign-off, one starts at ``load_valid``
(seven gates to ``load_ready_q``) and five at ``result_ready`` (four gates
and a fanout tree to the skid and output registers). Both ports were
brought to the form of a first register beside the pins: the load split's
levels and ready now work from registered state (commit b0c088d), and the
result merge's output stage takes ``result_ready`` only into its pointer
and valid registers. The AXI inputs reach their first register through two
or three gates with 570 ps or more of slack on the 2 ns clock, and
``core_rst_n`` clears ``load_ready`` through three gates with 152.8 ps of
slack, by design one cycle ahead of the registered reset. These were left
as they are. ``west_in_valid0`` into ``u_tile0`` has only 0.5 ps, through
four buffers and no gate.

3  Reference of the input budgets
=================================

The flow's repair after routing read +5.3 ps on ``load_valid`` where
sign-off read -8.8 ps on the same routing. Both sessions take the budgets
from the SDC helper of the sign-off command, which sets each input delay
with a ``-reference_pin`` at the register nearest the mean clock arrival of
all 5,086 ``core_clk`` registers of the top, at the moment the SDC is read.
``flow/cluster/eco.tcl`` read the SDC after ``extract_parasitics``, which
writes the parasitics into the database but does not annotate the timer, and
before ``read_spef``. The reference was therefore picked on a tree without
wires, as the following session on the same database and SPEF shows.

=============================================  ==========  ===================================================  ====================
Order in the session                           Mean (ps)   Register picked                                      Its late arrival
=============================================  ==========  ===================================================  ====================
SDC before the SPEF (flow, cluster-r9)         373.3       ``u_result_merge.g_tile[3].u_result_fifo.storage``   557.5 ps
SPEF first, one corner (sign-off)              532.1       ``u_load_split.level[4]``                            571.5 ps
SPEF first, SS and FF loaded                   532.1       ``u_result_merge.skid_data[225]``                    570.4 ps
=============================================  ==========  ===================================================  ====================

The 14.0 ps between the first two registers is the whole difference between
the two slacks. The SPEF is now read before the SDC in ``eco.tcl``, and the
routing and report sessions of both levels estimate parasitics before they
read the SDC (commit 3a00cba). With that order the flow read -7.6 ps on the
same database, against -8.8 ps at sign-off; the remaining 1.1 ps comes from
the two corners in one session and lies inside the repair's 20 ps margin.
