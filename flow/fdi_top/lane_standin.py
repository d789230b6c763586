#!/usr/bin/env python3
# =============================================================================
# lane_standin.py
# Stand-in partition abstract from ports and outline
# =============================================================================
"""Write a stand-in fdi_lane LEF and Liberty views into the folder given.

The top is synthesized and placed against these views until the partition's
own views exist. Pins follow the partition's pin script, and the timing arcs
are the partition's port budgets, so figures taken with them are estimates.
"""
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OUT = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "fdi_lane_standin")
os.makedirs(OUT, exist_ok=True)

# outline of the partition's own floorplan
config = open(os.path.join(ROOT, "flow", "fdi_lane", "config.mk")).read()
die = re.search(r"^export DIE_AREA\s*=\s*(\S+) (\S+) (\S+) (\S+)", config, re.M)
WIDTH, HEIGHT = float(die.group(3)), float(die.group(4))
TRACK0, PITCH = 0.012, 0.048

params = {"PERIOD_BITS": 17, "LANE_SCAN_CHAINS": 16}
src = open(os.path.join(ROOT, "rtl", "fdi_lane.sv")).read()
header = src[src.index(") (") :]
ports = []
for m in re.finditer(r"(input|output)\s+logic\s*(\[([^\]:]+):0\])?\s*(\w+)", header):
    direction, msb, name = m.group(1), m.group(3), m.group(4)
    width = 1 if msb is None else eval(msb, {}, params) + 1
    ports.append((name, direction, width if msb is not None else 0))

def bits(name, width):
    return [name] if width == 0 else [f"{name}[{i}]" for i in range(width)]

direction_of = {}
for n, d, w in ports:
    for b in bits(n, w):
        direction_of[b] = d
tracks = [round(TRACK0 + PITCH * k, 3) for k in range(int((HEIGHT - TRACK0) / PITCH) + 1)]
MIDDLE = HEIGHT / 2

def column(names, low, high):
    free = [y for y in tracks if low <= y <= high]
    step = len(free) / len(names)
    return [(n, direction_of[n], free[len(free) - 1 - int((i + 0.5) * step)]) for i, n in enumerate(names)]

def bus(name, high, low):
    return [f"{name}[{b}]" for b in range(high, low - 1, -1)]

# same arrangement as the partition's own pin script
north = [f"rx_data[{8*b+s}]" for s in range(4) for b in range(32)]
south = [f"rx_data[{8*b+s}]" for s in range(4, 8) for b in range(32)]
west_pins = column(north, MIDDLE + 1.0, 66.5) + column(["rx_clk", "rx_rst_n"], MIDDLE - 0.3, MIDDLE + 0.3) \
    + column(south, 1.0, MIDDLE - 1.0)
registers = ["cfg_relock"] + bus("cfg_marker_period", 16, 0) + bus("sts_lane_locked", 7, 0) \
    + ["sts_group_error", "sts_eb_overflow", "sts_marker_bad", "sts_lock_lost", "lane_err_valid"] + bus("lane_err_count", 55, 0)
east_pins = column(registers, 53.0, 66.5) + column(bus("lane_data", 255, 128), MIDDLE + 1.0, 52.5) \
    + column(["lane_valid", "lane_marker", "lane_anchor", "lane_group[1]", "core_clk", "lane_group[0]", "lane_locked", "core_rst_n"],
             MIDDLE - 0.6, MIDDLE + 0.6) \
    + column(bus("lane_data", 127, 0), 14.5, MIDDLE - 1.0) \
    + column(["scan_mode", "scan_en"] + bus("scan_in", 15, 0) + bus("scan_out", 15, 0), 1.0, 14.0)
assert len(west_pins) + len(east_pins) == len(direction_of)

lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO fdi_lane",
       "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN fdi_lane 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
       "  SYMMETRY X Y ;"]
def pin(name, direction, x0, x1, y):
    use = "CLOCK" if name.endswith("_clk") else "SIGNAL"
    return [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", f"    USE {use} ;", "    PORT",
            "      LAYER M4 ;", f"        RECT {x0:.3f} {y-0.012:.3f} {x1:.3f} {y+0.012:.3f} ;",
            "    END", f"  END {name}"]
for b, d, y in west_pins:
    lef += pin(b, d, 0.0, 0.192, y)
for b, d, y in east_pins:
    lef += pin(b, d, WIDTH - 0.192, WIDTH, y)
# supply straps on M5 as the partition grid draws them
for net, use, offset in (("VDD", "POWER", 1.08 + 0.3), ("VSS", "GROUND", 1.08 + 0.3 + 0.192)):
    lef += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
    x = offset
    while x + 0.12 < WIDTH - 1.0:
        lef.append(f"        RECT {x:.3f} 0.500 {x+0.12:.3f} {HEIGHT-0.5:.3f} ;")
        x += 5.4
    lef += ["    END", f"  END {net}"]
lef += ["  OBS"]
for layer in ("M1", "M2", "M3"):
    lef += [f"    LAYER {layer} ;", f"      RECT 0 0 {WIDTH:.3f} {HEIGHT:.3f} ;"]
lef += ["    LAYER M4 ;", f"      RECT 0.3 0 {WIDTH-0.3:.3f} {HEIGHT:.3f} ;"]
lef += ["  END", "END fdi_lane", "END LIBRARY"]
open(f"{OUT}/fdi_lane.lef", "w").write("\n".join(lef) + "\n")

# insertion of the partition's own trees at the slow corner (ns)
insertion = {"core_clk": 0.240, "rx_clk": 0.195}

# budgets: rx_data gets 1204.5 - 450 - 36 ps inside, outputs leave 550 ps after core_clk.
# They count from the partition's registers, so setup and clock to output move
# by the insertion to count from the clock pins, as in the partition's own
# views. Hold stays at the budget: the views give the partition's real hold.
corners = {"slow": dict(setup_rx=0.700, setup_core=0.450, out=0.550, hold=0.010, scale=1.0),
           "typ": dict(setup_rx=0.500, setup_core=0.320, out=0.390, hold=0.010, scale=0.7),
           "fast": dict(setup_rx=0.350, setup_core=0.220, out=0.260, hold=0.010, scale=0.5)}
for corner, t in corners.items():
    lib = [f"library (fdi_lane_{corner}) {{", "  delay_model : table_lookup ;", '  time_unit : "1ns" ;',
           '  voltage_unit : "1V" ;', '  current_unit : "1uA" ;', '  leakage_power_unit : "1uW" ;',
           "  capacitive_load_unit (1,pf) ;", '  pulling_resistance_unit : "1kohm" ;',
           "  nom_process : 1 ;", "  nom_temperature : 25 ;", "  nom_voltage : 0.7 ;",
           "  default_max_transition : 0.32 ;",
           "  slew_lower_threshold_pct_rise : 20 ; slew_upper_threshold_pct_rise : 80 ;",
           "  slew_lower_threshold_pct_fall : 20 ; slew_upper_threshold_pct_fall : 80 ;",
           "  input_threshold_pct_rise : 50 ; input_threshold_pct_fall : 50 ;",
           "  output_threshold_pct_rise : 50 ; output_threshold_pct_fall : 50 ;",
           "  lu_table_template (out_delay) { variable_1 : total_output_net_capacitance ; index_1 (\"0.001, 0.05\") ; }",
           "  cell (fdi_lane) {", f"    area : {WIDTH*HEIGHT:.1f} ;", "    dont_touch : true ;", "    dont_use : true ;",
           "    interface_timing : true ;"]
    def check(related, kind, value):
        return [f"      timing () {{", f"        related_pin : \"{related}\" ;", f"        timing_type : {kind} ;",
                f"        rise_constraint (scalar) {{ values (\"{value:.3f}\") ; }}",
                f"        fall_constraint (scalar) {{ values (\"{value:.3f}\") ; }}", "      }"]
    # clock tree paths as write_timing_model gives them, which the top's tree
    # builder balances against
    def tree(value):
        arcs = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arcs += ["      timing () {", "        timing_sense : positive_unate ;", f"        timing_type : {kind} ;",
                     f"        cell_rise (scalar) {{ values (\"{value:.3f}\") ; }}",
                     f"        cell_fall (scalar) {{ values (\"{value:.3f}\") ; }}", "      }"]
        return arcs
    types = sorted({w for _, _, w in ports if w})
    for w in types:
        lib.insert(-6, f"  type (bus{w}) {{ base_type : array ; data_type : bit ; bit_width : {w} ; bit_from : {w-1} ; bit_to : 0 ; downto : true ; }}")
    core, rx = t["scale"] * insertion["core_clk"], t["scale"] * insertion["rx_clk"]
    for name, direction, width in ports:
        if width:
            lib += [f"    bus ({name}) {{", f"      bus_type : bus{width} ;", f"      direction : {direction} ;"]
        else:
            lib += [f"    pin ({name}) {{", f"      direction : {direction} ;"]
        if direction == "input":
            lib.append("      capacitance : 0.0008 ;")
            if name.endswith("_clk"):
                lib.append("      clock : true ;")
                lib += tree(t["scale"] * insertion[name])
            elif name == "rx_data":
                lib += check("rx_clk", "setup_rising", t["setup_rx"] - rx) + check("rx_clk", "hold_rising", t["hold"])
            elif name == "rx_rst_n":
                lib += check("rx_clk", "recovery_rising", 0.1 * t["scale"] - rx) + check("rx_clk", "removal_rising", t["hold"])
            elif name == "core_rst_n":
                lib += check("core_clk", "recovery_rising", 0.1 * t["scale"] - core) + check("core_clk", "removal_rising", t["hold"])
            elif name.startswith("cfg_") or name in ("scan_en", "scan_mode"):
                lib += check("core_clk", "setup_rising", t["setup_core"] - core) + check("core_clk", "hold_rising", t["hold"])
        else:
            lib.append("      max_capacitance : 0.05 ;")
            if name != "scan_out":
                o = t["out"] + core
                lib += ["      timing () {", '        related_pin : "core_clk" ;', "        timing_type : rising_edge ;",
                        f"        cell_rise (out_delay) {{ values (\"{o:.3f}, {o+0.06:.3f}\") ; }}",
                        f"        cell_fall (out_delay) {{ values (\"{o:.3f}, {o+0.06:.3f}\") ; }}",
                        "        rise_transition (out_delay) { values (\"0.015, 0.080\") ; }",
                        "        fall_transition (out_delay) { values (\"0.015, 0.080\") ; }", "      }"]
        lib.append("    }")
    lib += ["  }", "}"]
    open(f"{OUT}/fdi_lane_{corner}.lib", "w").write("\n".join(lib) + "\n")
print(len(west_pins), "west pins,", len(east_pins), "east pins")
