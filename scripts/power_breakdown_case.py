#!/usr/bin/env python3
"""Writes a small sign-off output of the three grade levels for the power breakdown's test."""

import argparse
import json
from pathlib import Path

CORE_TOGGLES = 2.25225e9
PINS = {
    "SDFHx1_ASAP7_75t_R": ("CLK", "D", "SE", "SI", "QN"),
    "INVx1_ASAP7_75t_R": ("A", "Y"),
    "INVx1_ASAP7_75t_SL": ("A", "Y"),
    "NAND2xp5_ASAP7_75t_L": ("A", "B", "Y"),
    "BUFx2_ASAP7_75t_R": ("A", "Y"),
    "BUFx4_ASAP7_75t_SL": ("A", "Y"),
    "ICGx1_ASAP7_75t_R": ("CLK", "ENA", "SE", "GCLK"),
    "TIELOx1_ASAP7_75t_R": ("L",),
    "fakeregfile_32x46": ("clk", "we_in", "wd_in", "rd_out"),
    "lane": ("core_clk", "adc_data"),
    "crosstalk": ("core_clk", "lane_sample"),
}

# instance, cell, total power (uW), connections in pin order, output toggles per second
LANE = [
    ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_SL", 120.0, ["core_clk", "clock_leaf"], CORE_TOGGLES),
    ("clkbuf_leaf_1_core_clk", "BUFx4_ASAP7_75t_SL", 150.0, ["clock_leaf", "sram_clock"], CORE_TOGGLES),
    ("u_ffe.u_gate.u_icg", "ICGx1_ASAP7_75t_R", 1.2, ["clock_leaf", "ffe_enable", "scan_en", "ffe_clock"], 6.3e8),
    ("u_ffe.u_gate._1_", "INVx1_ASAP7_75t_R", 0.1, ["ffe_hold", "ffe_enable"], 1e6),
    ("u_ffe.samples[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.6, ["clock_leaf", "adc_word", "scan_en", "scan_in", "sample"], 2e8),
    ("u_ffe._10_", "INVx1_ASAP7_75t_R", 0.5, ["sample", "sample_n"], 2e8),
    ("u_ffe.stage_a[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.5, ["clock_leaf", "sample_n", "scan_en", "sample", "stage"], 2e8),
    ("u_ffe._11_", "NAND2xp5_ASAP7_75t_L", 0.8, ["sample", "tap", "update"], 1e8),
    ("remap12", "INVx1_ASAP7_75t_R", 0.2, ["update", "update_n"], 1e8),
    ("u_ffe.accumulator[0]$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_R", 0.6, ["ffe_clock", "update_n", "scan_en", "stage", "tap"], 5e7),
    ("u_dfe.decision[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.4, ["clock_leaf", "stage", "scan_en", "tap", "decision"], 3e8),
    ("u_dfe._1_", "INVx1_ASAP7_75t_SL", 0.3, ["decision", "decision_n"], 3e8),
    ("u_echo.line[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.4, ["clock_leaf", "upstream", "scan_en", "decision", "echo"], 1e8),
    ("u_deskew.head[0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 1.4, ["clock_leaf", "decision_n", "scan_en", "echo", "head"], 1e8),
    ("u_deskew.u_ram.u_macro", "fakeregfile_32x46", 6190.0, ["sram_clock", "head", "decision_n", "word"], 0.0),
    ("u_monitor.count[0]$_SDFFE_PP0P_", "SDFHx1_ASAP7_75t_R", 1.4, ["clock_leaf", "word", "scan_en", "head", "count"], 1e7),
    ("u_registers.read_data[0]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 1.3, ["clock_leaf", "count", "scan_en", "count", "read"], 0.0),
    ("_5_", "INVx1_ASAP7_75t_R", 0.1, ["read", "read_port"], 1e5),
    ("output5", "BUFx2_ASAP7_75t_R", 0.2, ["read_port", "reg_read_data"], 1e5),
    ("rebuffer7", "BUFx2_ASAP7_75t_R", 0.4, ["adc_data", "adc_word"], 2e8),
    ("hold8", "BUFx2_ASAP7_75t_R", 0.1, ["upstream_symbol", "upstream"], 1e8),
    ("spare_0_0", "SDFHx1_ASAP7_75t_R", 1.37, ["clock_leaf", "spare_tie", "scan_en", "read", "scan_out"], 0.0),
    ("spare_tie_0_0", "TIELOx1_ASAP7_75t_R", 0.0, ["spare_tie"], 0.0),
    ("FILLER_0_1", "DECAPx10_ASAP7_75t_L", 0.0, None, 0.0),
]

CROSSTALK = [
    ("clkbuf_0_core_clk", "BUFx4_ASAP7_75t_SL", 150.0, ["core_clk", "clock_leaf"], CORE_TOGGLES),
    ("g_aggressor[0].u_delay_line.samples[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.6,
     ["clock_leaf", "lane_sample", "scan_en", "scan_in", "delayed"], 1e8),
    ("g_victim[1].g_aggressor[0].g_filter.u_filter._1_", "NAND2xp5_ASAP7_75t_L", 0.9, ["delayed", "tap", "partial"], 1e8),
    ("g_victim[1].g_aggressor[0].g_filter.u_filter.product[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.6,
     ["clock_leaf", "partial", "scan_en", "delayed", "product"], 1e8),
    ("g_victim[1].g_aggressor[0].g_filter.u_filter._2_", "INVx1_ASAP7_75t_R", 0.4, ["delayed", "regressor"], 1e8),
    ("g_victim[1].g_aggressor[0].g_filter.u_filter.g_tap[0].u_tap._3_", "NAND2xp5_ASAP7_75t_L", 0.5,
     ["regressor", "error", "adapted"], 5e7),
    ("g_victim[1].g_aggressor[0].g_filter.u_filter.g_tap[0].u_tap.accumulator[0]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 0.6,
     ["tap_clock", "adapted", "scan_en", "product", "tap"], 3e7),
    ("g_victim[1].g_aggressor[0].g_filter.u_filter.g_tap[0].u_tap.u_clock_gate.u_icg", "ICGx1_ASAP7_75t_R", 1.0,
     ["clock_leaf", "update", "scan_en", "tap_clock"], 6.3e8),
    ("g_victim[1].error[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.4, ["clock_leaf", "lane_error", "scan_en", "tap", "error"], 1e6),
    ("u_registers.read_data[0]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 1.3, ["clock_leaf", "tap", "scan_en", "error", "read"], 0.0),
    ("_4_", "INVx1_ASAP7_75t_SL", 0.1, ["read", "reg_read_data"], 1e5),
    ("rebuffer2", "BUFx2_ASAP7_75t_R", 0.3, ["update_in", "update"], 1e6),
    ("spare_0_0", "SDFHx1_ASAP7_75t_R", 1.37, ["clock_leaf", "spare_tie", "scan_en", "read", "scan_out"], 0.0),
    ("spare_tie_0_0", "TIELOx1_ASAP7_75t_R", 0.0, ["spare_tie"], 0.0),
    ("FILLER_0_1", "DECAPx10_ASAP7_75t_L", 0.0, None, 0.0),
]

TOP = [
    ("clock_trunk_core_clk_0", "BUFx4_ASAP7_75t_SL", 90.0, ["core_clk", "clock_leaf"], CORE_TOGGLES),
    ("u_lane0", "lane", 0.0, ["clock_leaf", "adc0"], 0.0),
    ("u_lane1", "lane", 0.0, ["clock_leaf", "adc1"], 0.0),
    ("u_lane2", "lane", 0.0, ["clock_leaf", "adc2"], 0.0),
    ("u_lane3", "lane", 0.0, ["clock_leaf", "adc3"], 0.0),
    ("u_crosstalk", "crosstalk", 0.0, ["clock_leaf", "samples"], 0.0),
    ("g_stream[0].u_stream.symbol[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 1.6, ["clock_leaf", "deskew", "scan_en", "scan_in", "symbol"], 2e8),
    ("u_search.state[0]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 1.4, ["clock_leaf", "symbol", "scan_en", "symbol", "state"], 1e3),
    ("u_framer.valid$_SDFF_PP0_", "SDFHx1_ASAP7_75t_R", 1.4, ["clock_leaf", "state", "scan_en", "state", "valid"], 1e3),
    ("u_master.u_bus_gate.u_icg", "ICGx1_ASAP7_75t_R", 0.6, ["clock_leaf", "bus_enable", "scan_en", "bus_clock"], 1e8),
    ("u_master.write_data[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 0.3, ["bus_clock", "wdata", "scan_en", "valid", "bus_data"], 1e6),
    ("load_slew3", "BUFx2_ASAP7_75t_R", 0.2, ["bus_data", "bus_write_data"], 1e6),
    ("spare_0_0", "SDFHx1_ASAP7_75t_R", 1.37, ["clock_leaf", "spare_tie", "scan_en", "bus_data", "scan_out"], 0.0),
    ("spare_tie_0_0", "TIELOx1_ASAP7_75t_R", 0.0, ["spare_tie"], 0.0),
    ("FILLER_0_1", "DECAPx10_ASAP7_75t_L", 0.0, None, 0.0),
]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")


def write_level(folder, top, cells, added_mw, notes):
    (folder / "power").mkdir(parents=True, exist_ok=True)
    (folder / "activity").mkdir(parents=True, exist_ok=True)
    (folder / "layout").mkdir(parents=True, exist_ok=True)

    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    parts = [0.0, 0.0, 0.0]
    for name, cell, power, _, _ in cells:
        watts = [power * 0.6e-6, power * 0.3e-6, power * 0.1e-6]
        parts = [total + part for total, part in zip(parts, watts)]
        rows.append("\t".join([name, cell] + [repr(value) for value in watts] + [repr(sum(watts))]))
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")

    # The valids of each level, high throughout the written traffic window
    valids = {"lane": ["adc_valid"], "crosstalk": [f"lane{index}_sample_valid" for index in range(4)],
              "chautauqua": [f"adc{index}_valid" for index in range(4)]}[top]
    activity = [f'set "::so::activity(core_clk)" {{{CORE_TOGGLES:g} 0.5}}']
    activity += [f'set "::so::activity({port})" {{640.5 0.999573}}' for port in valids]
    statements = []
    for name, cell, _, nets, toggles in cells:
        if nets is None:
            continue
        pins = PINS[cell]
        statements.append(f" {cell} \\{name} (" + ",\n    ".join(
            f".{pin}({net})" for pin, net in zip(pins, nets)) + ");")
        for pin, net in zip(pins, nets):
            rate = toggles if pin in ("Y", "QN", "GCLK") else CORE_TOGGLES if pin == "CLK" else 1e6
            if pin == "CLK" and net not in ("clock_leaf", "core_clk"):
                rate = 6.3e8
            activity.append(f'set "::so::activity({escape(name)}.{pin})" {{{rate:g} 0.5}}')
    activity += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
                 "    foreach object $objects {", "    }", "}"]
    (folder / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")
    (folder / "activity" / "run.log.cmd").write_text(
        f"cd /project && {folder}/activity/obj/bench +verilator+seed+1 +test=echo_workload +period_ns=0.88889 "
        "+so_from_ns=3930.732 +so_to_ns=7052.94\n")

    ports = ["core_clk", "scan_en", "reg_read_data"]
    netlist = [f"module {top} ({', '.join(ports)});", " input core_clk;", " input scan_en;",
               " output reg_read_data;", ""] + statements + ["endmodule"]
    (folder / "layout" / "final.v").write_text("\n".join(netlist) + "\n")

    internal, switching, leakage = (part * 1e3 for part in parts)
    power = internal + switching + leakage + added_mw
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    values = [power, internal, switching, leakage, 0.3 * power, 0.2 * power, 0.1 * power, 0.4 * power, 0.0]
    figures = {name: {"value": value, "recorded": name == "power_mw", "scale": None}
               for name, value in zip(names, values)}
    report = {"name": folder.name, "top": top, "verdict": "SIGNOFF PARTIAL", "figures": {"power_mw": power},
              "checks": {"power": {"status": "pass", "items": [], "figures": figures, "notes": notes}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()

    lane = write_level(arguments.out / "lane-1125", "lane", LANE, 2.12, [])
    crosstalk = write_level(arguments.out / "crosstalk-1125", "crosstalk", CROSSTALK, 0.0, [])
    notes = [f"each lane counts with the {lane:.2f} mW of its own run",
             f"each crosstalk counts with the {crosstalk:.2f} mW of its own run"]
    top = write_level(arguments.out / "chautauqua-1125", "chautauqua", TOP, 4 * lane + crosstalk, notes)
    print(f"wrote {arguments.out}: lane {lane:.3f} mW, crosstalk {crosstalk:.3f} mW, top {top:.3f} mW")


if __name__ == "__main__":
    main()
