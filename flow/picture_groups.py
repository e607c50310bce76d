# A cell joins the first group whose rule it meets. Names are matched
# without the netlist's escapes, so g_part[3].trunk_in_data[7]_reg reads as
# written in the RTL.

TOP = {
    "blocks": {"legend": "partitions", "name": r"^g_part\[(\d+)\]\.u_part$", "label": "P{}"},
    "keepout": True,
    "groups": [
        {"legend": "clock tree", "color": "#e8a200", "clock": True},
        {"legend": "scan lockup latches", "color": "#c2255c", "masters": [r"^DLLx1_"], "marker": True},
        {"legend": "phase path", "color": "#d9480f", "names": [
            r"^u_phase\.",
            r"^lane_phase\[",
            r"^(run_active|apply_lanes|apply_hit)_reg",
            r"^partial(_strobe)?\[",
            r"^g_part\[\d+\]\.phase_bcast\[",
        ]},
        {"legend": "register interface and TAP", "color": "#2b8a3e", "names": [
            r"^u_(axil|regs|tap)\.",
            r"^s_axil_",
            r"^(req|rsp)_",
            r"^(run_shadow|nco_shadow|apply_pending|apply_target)",
            r"^cfg_",
            r"^g_part\[\d+\]\.cfg_",
            r"^(tdo|tdo_oe|mbist_req)_reg",
        ]},
        {"legend": "stream registers", "color": "#1c6fd6", "names": [
            r"^in_(data|valid)\[",
            r"^g_part\[\d+\]\.trunk_(in|out)_",
            r"^m_axis_iq_",
        ]},
    ],
}

PART = {
    "blocks": {"legend": "macros", "name": r".", "label": None},
    "keepout": False,
    "groups": [
        {"legend": "clock tree", "color": "#e8a200", "clock": True},
        {"legend": "scan lockup latches", "color": "#c2255c", "masters": [r"^DLLx1_"], "marker": True},
        {"legend": "engine, sum and accumulator", "color": "#d9480f", "names": [
            r"^g_engine\[\d+\]\.",
            r"^(tone|frame_run|first_pipe|last_pipe|engine_sum|sum_first|sum_last)(\[|_reg)",
            r"^(accumulator|accumulator_last|phase_out|phase_strobe)(\[|_reg)",
        ]},
        {"legend": "lane datapath", "color": "#1c6fd6", "names": [
            r"^u_lane\.",
            r"^lane_(data|valid|phase|out_data|out_valid)(\[|_reg)",
        ]},
        {"legend": "cfg interface and lane registers", "color": "#2b8a3e", "names": [
            r"^u_cfg\.",
            r"^(req_valid|req_write|req_addr|req_wdata|run|apply|engine_valid)(\[|_reg)",
            r"^(cfg_rsp_valid|cfg_rsp_rdata|cfg_rsp_error|m11|m12|m21|m22|dc_i|dc_q)(\[|_reg)",
        ]},
        {"legend": "MBIST", "color": "#7048e8", "names": [
            r"^u_mbist\.",
            r"^bist_",
            r"^start_reg",
        ]},
    ],
}

LEVELS = {"pni_top": TOP, "pni_part": PART}

OTHER = {"legend": "other logic", "color": "#b4bac1"}
