#!/usr/bin/env python3
"""Plane stand-in for trial runs of the top"""

import argparse
import os

PERIOD = 6.666
UNCERTAINTY = 0.22
SITE = (0.48, 3.78)
PIN_STEP = 0.96
CENTER_SIDE = 335.0
INSERTION = 0.6
DERATE = 1.05
REGISTER_SETUP = 0.4
REGISTER_OUTPUT = 0.5
SCAN_ENABLE_TREE = 1.0

# south ports: name, direction, width
SOUTH = [
    ("clk", "in", 1), ("rst_n", "in", 1), ("scan_en", "in", 1),
    ("scan_in", "in", 4), ("scan_out", "out", 4),
    ("cmd_valid", "in", 1), ("cmd_ready", "out", 1), ("cmd_op", "in", 3),
    ("cmd_tag", "in", 3), ("cmd_page", "in", 16), ("cmd_col", "in", 11),
    ("cmd_count", "in", 11),
    ("xw_valid", "in", 1), ("xw_ready", "out", 1), ("xw_data", "in", 64),
    ("xr_valid", "out", 1), ("xr_ready", "in", 1), ("xr_data", "out", 64),
    ("ptr_drain_active", "out", 1), ("ptr_drain_tag", "out", 3),
    ("ptr_drain_col", "out", 11), ("ptr_array_busy", "out", 1),
    ("ptr_array_tag", "out", 3), ("ptr_done_valid", "out", 1),
    ("ptr_done_tag", "out", 3), ("sts_idle", "out", 1),
    ("reg_valid", "in", 1), ("reg_write", "in", 1), ("reg_addr", "in", 10),
    ("reg_wdata", "in", 32), ("reg_tag", "in", 2),
    ("reg_rvalid", "out", 1), ("reg_rerr", "out", 1), ("reg_rtag", "out", 2),
    ("reg_rdata", "out", 32),
]

NORTH = [
    ("pb_tx_valid", "out", 1), ("pb_tx_ready", "in", 1),
    ("pb_tx_kind", "out", 2), ("pb_tx_col", "out", 12),
    ("pb_tx_data", "out", 64),
    ("pb_rx_valid", "in", 1), ("pb_rx_ready", "out", 1),
    ("pb_rx_kind", "in", 1), ("pb_rx_data", "in", 64),
    ("ac_valid", "out", 1), ("ac_ready", "in", 1), ("ac_op", "out", 2),
    ("ac_page", "out", 16), ("ac_busy", "in", 1),
]

# budgets outside the plane, ns
SOUTH_BUDGET = 3.0
NORTH_BUDGET = 3.8
SCAN_PORTS = {"scan_en", "scan_in", "scan_out"}

# scale of the slow corner's delays at the other corners
CORNERS = {
    "slow": (1.0, 1.08, 125.0),
    "typ": (0.62, 1.20, 25.0),
    "fast": (0.42, 1.32, -40.0),
}


def bits(ports):
    for name, direction, width in ports:
        for index in range(width):
            yield (name if width == 1 else f"{name}[{index}]"), name, direction


def snap(value, step):
    return round(round(value / step) * step, 3)


def write_lef(path, width, height):
    lines = [
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
        "MACRO nif_plane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
        "  FOREIGN nif_plane 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    # signal pins on Metal2, on the center side of each edge
    def edge_pins(ports, y_low, y_high):
        names = list(bits(ports))
        x = snap(width - CENTER_SIDE + 10.0, SITE[0])
        for bit, _, direction in names:
            lines.extend([
                f"  PIN {bit}",
                f"    DIRECTION {'INPUT' if direction == 'in' else 'OUTPUT'} ;",
                f"    USE {'CLOCK' if bit == 'clk' else 'SIGNAL'} ;",
                "    PORT", "      LAYER Metal2 ;",
                f"        RECT {x - 0.1:.3f} {y_low:.3f} {x + 0.1:.3f} {y_high:.3f} ;",
                "    END", f"  END {bit}",
            ])
            x = round(x + PIN_STEP, 3)
        assert x < width - 5.0, "pins run past the plane's corner"

    edge_pins(SOUTH, 0.0, 0.8)
    edge_pins(NORTH, height - 0.8, height)

    # supply stripes on TopMetal1
    stripe_width, stripe_pitch, stripe_offset = 2.2, 75.6, 13.6
    stripes = {"VDD": [], "VSS": []}
    x = stripe_offset
    while x + stripe_pitch / 2 + stripe_width < width:
        stripes["VDD"].append(x)
        stripes["VSS"].append(x + stripe_pitch / 2)
        x += stripe_pitch
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                      "      LAYER TopMetal1 ;"])
        for left in stripes[net]:
            lines.append(f"        RECT {left:.3f} 2.000 {left + stripe_width:.3f} {height - 2.0:.3f} ;")
        lines.extend(["    END", f"  END {net}"])

    # obstructions: all routing below TopMetal1, and TopMetal1 between stripes
    lines.extend(["  OBS"])
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines.extend([f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"])
    lines.append("    LAYER TopMetal1 ;")
    edges = sorted(stripes["VDD"] + stripes["VSS"])
    left = 0.0
    for stripe in edges:
        if stripe - 2.0 > left:
            lines.append(f"      RECT {left:.3f} 0.000 {stripe - 2.0:.3f} {height:.3f} ;")
        left = stripe + stripe_width + 2.0
    lines.append(f"      RECT {left:.3f} 0.000 {width:.3f} {height:.3f} ;")
    lines.extend(["  END", "END nif_plane", "", "END LIBRARY", ""])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_lib(path, corner, width, height):
    scale, voltage, temperature = CORNERS[corner]
    out = [
        f"library (nif_plane_{corner}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
        "  capacitive_load_unit (1, pf) ;", '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
        "  slew_lower_threshold_pct_rise : 20 ;", "  slew_lower_threshold_pct_fall : 20 ;",
        "  slew_upper_threshold_pct_rise : 80 ;", "  slew_upper_threshold_pct_fall : 80 ;",
        f"  nom_process : 1.0 ;", f"  nom_voltage : {voltage} ;",
        f"  nom_temperature : {temperature} ;",
        "  lu_table_template (load) {", "    variable_1 : total_output_net_capacitance ;",
        '    index_1 ("0.0, 0.05, 0.2") ;', "  }",
    ]
    for width_bits in sorted({width for _, _, width in SOUTH + NORTH if width > 1}):
        out.extend([f"  type (bus{width_bits}) {{", "    base_type : array ;", "    data_type : bit ;",
                    f"    bit_width : {width_bits} ;", f"    bit_from : {width_bits - 1} ;",
                    "    bit_to : 0 ;", "    downto : true ;", "  }"])
    out.extend([
        f"  cell (nif_plane) {{", f"    area : {width * height:.1f} ;",
        "    dont_touch : true ;", "    dont_use : true ;",
        "    timing_model_type : extracted ;",
    ])

    def scalar(kind, value):
        return [f"        {kind} (scalar) {{ values (\"{value:.4f}\") ; }}"]

    def loaded(kind, base, slope):
        values = ", ".join(f"{base + slope * load:.4f}" for load in (0.0, 0.05, 0.2))
        return [f"        {kind} (load) {{ values (\"{values}\") ; }}"]

    insertion = INSERTION * scale
    out.extend([
        "    pin (clk) {", "      direction : input ;", "      clock : true ;",
        "      capacitance : 0.006 ;",
    ])
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        out.extend(["      timing () {", "        related_pin : \"clk\" ;",
                    f"        timing_type : {kind} ;", "        timing_sense : positive_unate ;"])
        out.extend(scalar("cell_rise", insertion))
        out.extend(scalar("cell_fall", insertion))
        out.append("      }")
    out.append("    }")

    # A data port spends exactly the plane's budget as the top times it:
    # from a clock pin that the top's tree reaches early by the insertion
    # delay, and after the top's 5% late derate. A scan port stands for the
    # register at the end of a chain, since a 40% budget on both levels
    # would leave the top no time for a chain that only passes through.
    def times(name, budget):
        if name in SCAN_PORTS:
            setup = REGISTER_SETUP + (SCAN_ENABLE_TREE if name == "scan_en" else 0.0) - INSERTION
            return setup * scale, (INSERTION + REGISTER_OUTPUT) * scale
        inside = PERIOD - budget - UNCERTAINTY
        return (inside - INSERTION) * scale / DERATE, (inside + INSERTION) * scale / DERATE

    def pin(bit, direction, setup, output):
        lines = [f"    pin (\"{bit}\") {{",
                 f"      direction : {'input' if direction == 'in' else 'output'} ;"]
        if direction == "in":
            lines.extend(["      capacitance : 0.004 ;",
                          "      timing () {", '        related_pin : "clk" ;',
                          "        timing_type : setup_rising ;"])
            lines.extend(scalar("rise_constraint", setup))
            lines.extend(scalar("fall_constraint", setup))
            lines.extend(["      }", "      timing () {", '        related_pin : "clk" ;',
                          "        timing_type : hold_rising ;"])
            lines.extend(scalar("rise_constraint", 0.1 * scale))
            lines.extend(scalar("fall_constraint", 0.1 * scale))
            lines.append("      }")
        else:
            early = insertion + 0.35 * scale
            for arc, start in (("", output), ('        sdf_cond : "1\'b1" ;', early)):
                lines.extend(["      max_capacitance : 0.2 ;"] if not arc else [])
                lines.extend(["      timing () {", '        related_pin : "clk" ;',
                              "        timing_type : rising_edge ;"])
                lines.extend([arc] if arc else [])
                lines.extend(loaded("cell_rise", start, 2.5 * scale))
                lines.extend(loaded("cell_fall", start, 2.0 * scale))
                lines.extend(loaded("rise_transition", 0.05 * scale, 5.0 * scale))
                lines.extend(loaded("fall_transition", 0.05 * scale, 4.0 * scale))
                lines.append("      }")
        lines.append("    }")
        return lines

    for group, budget in ((SOUTH, SOUTH_BUDGET), (NORTH, NORTH_BUDGET)):
        for name, direction, width in group:
            if name == "clk":
                continue
            setup, output = times(name, budget)
            if width == 1:
                out.extend(pin(name, direction, setup, output))
                continue
            out.extend([f"    bus (\"{name}\") {{", f"      bus_type : bus{width} ;",
                        f"      direction : {'input' if direction == 'in' else 'output'} ;"])
            for index in range(width - 1, -1, -1):
                out.extend("  " + line for line in pin(f"{name}[{index}]", direction, setup, output))
            out.append("    }")
    out.extend(["  }", "}", ""])
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--width", type=float, default=1120.0)
    parser.add_argument("--height", type=float, default=855.0)
    args = parser.parse_args()

    width = snap(args.width - SITE[0] / 2, SITE[0])
    height = snap(args.height - SITE[1] / 2, SITE[1])
    os.makedirs(args.folder, exist_ok=True)
    write_lef(os.path.join(args.folder, "nif_plane.lef"), width, height)
    for corner in CORNERS:
        write_lib(os.path.join(args.folder, f"nif_plane_{corner}.lib"), corner, width, height)
    print(f"placeholder: nif_plane {width} x {height} um, views {', '.join(CORNERS)} in {args.folder}")


if __name__ == "__main__":
    main()
