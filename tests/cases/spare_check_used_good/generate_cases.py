#!/usr/bin/env python3
"""Writes the spare cell check's cases for a metal change that uses spares."""
import os

HERE = os.path.dirname(os.path.abspath(__file__))
BAD = os.path.join(os.path.dirname(HERE), "spare_check_used_bad")
STAMP = "# Written by tests/cases/spare_check_used_good/generate_cases.py; edit that script, not this file."

# KIT CELLS
# Widths and pin centres in nm, from the ASAP7 RVT LEF (rows 270 nm high).
VT = "_ASAP7_75t_R"
WIDTH = {"TIELOx1": 162, "INVx1": 162, "NAND2xp5": 216, "AO22x1": 486, "DFFHQNx1": 1080, "SDFHx1": 1350,
         "BUFx4": 378}
PINS = {"TIELOx1": {"L": (105, 191)},
        "INVx1": {"A": (48, 135)},
        "NAND2xp5": {"A": (48, 135), "B": (125, 198)},
        "AO22x1": {"A1": (56, 135), "A2": (125, 198), "B1": (260, 72), "B2": (189, 117)},
        "DFFHQNx1": {"D": (262, 135)}}
ROW_HEIGHT = 270
SITE = 54
GCELL = 570

# FLOORPLAN
ORIGIN_X, ORIGIN_Y = 1080, 1080
ROWS, SITES = 40, 560
DIE = (32400, 12960)
REGISTERS, REGISTERS_PER_ROW, REGISTER_PITCH = 160, 16, 1728
ESCAPED = {100: r"u_registers.apb_prdata\[5\]$_DFFE_PP_", 120: r"u_registers.apb_prdata\[6\]$_DFFE_PP_"}
GROUPS = {"a0": 6000, "a1": 20000}
SPARES = [("inv_0", "INVx1"), ("nand2_0", "NAND2xp5"), ("ao22_0", "AO22x1"), ("clk_flop_0", "DFFHQNx1")]


def row_orient(index):
    return "N" if index % 2 == 0 else "FS"


def row_y(index):
    return ORIGIN_Y + index * ROW_HEIGHT


def pin_point(x, y, orient, offset):
    return x + offset[0], (y + ROW_HEIGHT - offset[1]) if orient == "FS" else y + offset[1]


def whole_gcell_rows():
    rows = []
    for index in range(ROWS):
        low = row_y(index)
        if low // GCELL == (low + ROW_HEIGHT - 1) // GCELL:
            rows.append(index)
    return rows


def tie_site(near):
    """The first site at or after near whose tie and cell inputs fall in one gcell column."""
    site = max(0, (near - ORIGIN_X) // SITE)
    while True:
        x = ORIGIN_X + site * SITE
        column = (x + 67) // GCELL
        if (x + WIDTH["TIELOx1"] + 290) <= (column + 1) * GCELL:
            return x
        site += 1


def register_name(index):
    return ESCAPED.get(index, f"reg_{index}")


# DESIGN
def build():
    components = []
    nets = {}
    routes = {}

    def join(net, inst, pin):
        nets.setdefault(net, []).append((inst, pin))

    components.append(("clkbuf_0", "BUFx4", 1080, row_y(11), row_orient(11)))
    join("clk", "PIN", "clk")
    join("clk", "clkbuf_0", "A")
    for index in range(REGISTERS):
        row = index // REGISTERS_PER_ROW
        x = ORIGIN_X + (index % REGISTERS_PER_ROW) * REGISTER_PITCH
        name = register_name(index)
        components.append((name, "SDFHx1", x, row_y(row), row_orient(row)))
        join("clknet_0", name, "CLK")
        join("din" if index == 0 else f"n_reg_{index - 1}", name, "D")
        join("dout" if index == REGISTERS - 1 else f"n_reg_{index}", name, "QN")
    join("dout", "PIN", "dout")
    join("din", "PIN", "din")
    nets["din"].reverse()

    rows = [index for index in whole_gcell_rows() if index >= 13]
    for group, near in GROUPS.items():
        tie_x = tie_site(near)
        for number, (role, cell) in enumerate(SPARES):
            row = rows[number]
            y, orient = row_y(row), row_orient(row)
            tie, name = f"spare_{group}_tie_{number}", f"spare_{group}_{role}"
            cell_x = tie_x + WIDTH["TIELOx1"]
            components.append((tie, "TIELOx1", tie_x, y, orient))
            components.append((name, cell, cell_x, y, orient))
            net = f"{tie}_low"
            join(net, tie, "L")
            points = [pin_point(tie_x, y, orient, PINS["TIELOx1"]["L"])]
            for pin, offset in PINS[cell].items():
                join(net, name, pin)
                points.append(pin_point(cell_x, y, orient, offset))
            routes[net] = points
            if cell == "DFFHQNx1":
                join("clknet_0", name, "CLK")
    join("clknet_0", "clkbuf_0", "Y")
    nets["clknet_0"].insert(0, nets["clknet_0"].pop())
    return components, nets, routes


# METAL CHANGE
# Group a1 gives the change a NAND2xp5, an AO22x1 used as an AND2 with its B inputs left
# on their tie, and a flop. The NAND2xp5's tie loses its wire; the flop's tie keeps its
# wire, which the check must accept.
TAPS = [("n_reg_40", "QN of reg_40, the first operand"),
        ("n_reg_41", "QN of reg_41, the second operand"),
        ("n_reg_80", "QN of reg_80, the qualifier")]
CHANGE = [("spare_a1_nand2_0", "A", "n_reg_40"),
          ("spare_a1_nand2_0", "B", "n_reg_41"),
          ("spare_a1_nand2_0", "Y", "eco2_gate"),
          ("spare_a1_ao22_0", "A1", "eco2_gate"),
          ("spare_a1_ao22_0", "A2", "n_reg_80"),
          ("spare_a1_ao22_0", "Y", "eco2_select"),
          (ESCAPED[100], "D", "eco2_select"),
          ("spare_a1_clk_flop_0", "D", "eco2_select"),
          ("spare_a1_clk_flop_0", "QN", "eco2_late"),
          (ESCAPED[120], "D", "eco2_late")]
UNWIRED = {"spare_a1_tie_1_low"}


def move_pins(nets, change):
    for inst, pin, net in change:
        for terms in nets.values():
            if (inst, pin) in terms:
                terms.remove((inst, pin))
        nets.setdefault(net, []).append((inst, pin))


def cut_wires(routes):
    for net in UNWIRED:
        del routes[net]
    kept = routes["spare_a1_tie_2_low"]
    routes["spare_a1_tie_2_low"] = [kept[0], kept[3], kept[4]]


# FILES
def route_text(points):
    y = points[0][1]
    xs = sorted(x for x, _ in points)
    text = f"\n      + ROUTED M2 ( {xs[0]} {y} ) ( {xs[-1]} * )"
    for x in xs:
        text += f"\n      NEW M1 ( {x} {y} ) VIA12"
    return text


def write_def(path, components, nets, routes):
    lines = [STAMP, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small_block ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for index in range(ROWS):
        lines.append(f"ROW ROW_{index} asap7sc7p5t {ORIGIN_X} {row_y(index)} {row_orient(index)} "
                     f"DO {SITES} BY 1 STEP {SITE} 0 ;")
    lines.append(f"GCELLGRID X 0 DO {DIE[0] // GCELL + 1} STEP {GCELL} ;")
    lines.append(f"GCELLGRID Y 0 DO {DIE[1] // GCELL + 1} STEP {GCELL} ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, cell, x, y, orient in components:
        status = "FIXED" if name.startswith("spare_") else "PLACED"
        lines.append(f"    - {name} {cell}{VT} + {status} ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    ports = [("clk", "INPUT", "CLOCK", 96), ("din", "INPUT", "SIGNAL", 1944), ("dout", "OUTPUT", "SIGNAL", 3888)]
    lines.append(f"PINS {len(ports)} ;")
    for name, direction, use, y in ports:
        x = 48 if direction == "INPUT" else DIE[0] - 48
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}")
        lines.append("      + PORT")
        lines.append("        + LAYER M4 ( -48 -12 ) ( 48 12 )")
        lines.append(f"        + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for net, terms in nets.items():
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in terms)
        use = "CLOCK" if net in ("clk", "clknet_0") else "SIGNAL"
        wire = route_text(routes[net]) if net in routes else ""
        lines.append(f"    - {net} {pins} + USE {use}{wire} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_connections(path):
    lines = [STAMP, "# Taps"]
    lines += [f"tap {net} {words}" for net, words in TAPS]
    lines += ["", "# Pins"]
    lines += [f"pin {inst} {pin} {net}" for inst, pin, net in CHANGE]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    components, nets, routes = build()
    move_pins(nets, CHANGE)
    cut_wires(routes)
    write_def(os.path.join(HERE, "small.def"), components, nets, routes)
    write_connections(os.path.join(HERE, "connections.txt"))

    # The bad case moves the B input of an unused spare in group a0 onto a net of the
    # function, and the list does not name it.
    move_pins(nets, [("spare_a0_nand2_0", "B", "n_reg_7")])
    os.makedirs(BAD, exist_ok=True)
    write_def(os.path.join(BAD, "small.def"), components, nets, routes)


if __name__ == "__main__":
    main()
