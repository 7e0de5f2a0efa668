#!/usr/bin/env python3
import argparse
import pathlib

# The plan's partition outline, until the partition's own floorplan gives one
WIDTH = 170 * 9.12   # 1550.40 um
HEIGHT = 172 * 3.78  # 650.16 um

PORTS = [
    ("clk_core", "input", 1),
    ("rst_core_n", "input", 1),
    ("cap_valid", "input", 1),
    ("cap_index", "input", 10),
    ("cap_first", "input", 1),
    ("cap_bank", "input", 1),
    ("cap_data", "input", 16),
    ("cor_start", "input", 1),
    ("cor_bank", "input", 1),
    ("rep_weight", "input", 128),
    ("acc_pop", "input", 1),
    ("acc_valid", "output", 1),
    ("acc_data", "output", 40),
    ("scan_en", "input", 1),
    ("scan_mode", "input", 1),
    ("scan_in", "input", 4),
    ("scan_out", "output", 4),
]

PIN_PITCH = 1.44     # three Metal2 tracks
PIN_START = 10.08    # from the east edge
STRAP_PITCH = 75.6   # TopMetal1 supply straps
STRAP_WIDTH = 2.2
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125),
    "fast": ("fast_1p32V_m40C", 1.32, -40),
    "typ": ("typ_1p20V_25C", 1.2, 25),
}


def bits(name, size):
    if size == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(size)]


def write_lef(path, width, height):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO cor_chan",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN cor_chan 0 0 ;",
        f"  SIZE {width:.2f} BY {height:.2f} ;",
        "  SYMMETRY X Y ;",
    ]

    # SIGNAL PINS
    x = width - PIN_START
    count = 0
    for name, direction, size in PORTS:
        for pin in bits(name, size):
            layer = "Metal2" if count % 2 == 0 else "Metal4"
            use = "CLOCK" if name == "clk_core" else "SIGNAL"
            lines += [
                f"  PIN {pin}",
                f"    DIRECTION {direction.upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {layer} ;",
                f"        RECT {x - 0.1:.3f} {height - 0.6:.3f} {x + 0.1:.3f} {height:.3f} ;",
                "    END",
                f"  END {pin}",
            ]
            x -= PIN_PITCH
            count += 1

    # SUPPLY PINS
    for net, use, offset in (("VDD", "POWER", 13.6), ("VSS", "GROUND", 13.6 + STRAP_PITCH / 2)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        strap = offset
        while strap + STRAP_WIDTH < width:
            lines += [
                "    PORT",
                "      LAYER TopMetal1 ;",
                f"        RECT {strap:.3f} 0 {strap + STRAP_WIDTH:.3f} {height:.3f} ;",
                "    END",
            ]
            strap += STRAP_PITCH
        lines.append(f"  END {net}")

    # OBSTRUCTIONS
    lines.append("  OBS")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width:.2f} {height - 1.0:.2f} ;"]
    for layer in ("Metal1", "Metal3", "Metal5"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0 {height - 1.0:.2f} {width:.2f} {height:.2f} ;"]
    lines += ["  END", "END cor_chan", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


def write_liberty(path, corner, width, height):
    label, volts, temperature = CORNERS[corner]
    lines = [
        f"library (cor_chan_{label}) {{",
        "  delay_model : table_lookup ;",
        '  time_unit : "1ns" ;',
        '  voltage_unit : "1V" ;',
        '  current_unit : "1mA" ;',
        '  pulling_resistance_unit : "1kohm" ;',
        '  leakage_power_unit : "1nW" ;',
        "  capacitive_load_unit (1, pf) ;",
        "  nom_process : 1 ;",
        f"  nom_voltage : {volts} ;",
        f"  nom_temperature : {temperature} ;",
        "  default_max_transition : 1.0 ;",
    ]
    for name, direction, size in PORTS:
        if size > 1:
            lines += [
                f"  type (bus_{size}) {{",
                "    base_type : array ;",
                "    data_type : bit ;",
                f"    bit_width : {size} ;",
                f"    bit_from : {size - 1} ;",
                "    bit_to : 0 ;",
                "    downto : true ;",
                "  }",
            ]
    lines += ["  cell (cor_chan) {", f"    area : {width * height:.2f} ;", "    dont_use : true ;"]
    for name, direction, size in PORTS:
        body = [f"      direction : {direction} ;"]
        if direction == "input":
            body.append("      capacitance : 0.005 ;")
        else:
            body.append("      max_capacitance : 0.2 ;")
        if name == "clk_core":
            body.append("      clock : true ;")
        if size == 1:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus_{size} ;"] + body + ["    }"]
    lines += ["  }", "}", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write a stand-in abstract of cor_chan.")
    parser.add_argument("out", type=pathlib.Path, help="folder for cor_chan.lef and cor_chan_CORNER.lib")
    parser.add_argument("--width", type=float, default=WIDTH, help="outline width in um")
    parser.add_argument("--height", type=float, default=HEIGHT, help="outline height in um")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    write_lef(args.out / "cor_chan.lef", args.width, args.height)
    for corner in CORNERS:
        write_liberty(args.out / f"cor_chan_{corner}.lib", corner, args.width, args.height)


if __name__ == "__main__":
    main()
