#!/usr/bin/env python3
# Wire RC fit against extraction

import argparse
import glob
import math
import os
import re
import subprocess
import sys
import textwrap
import time

import numpy

FLOW = "/opt/orfs/flow"
PROJECT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GENERATOR = "flow/scripts/fit_wire_rc.py"

# Kit settings. The rules and the capacitance scale are sign-off's slow corner
# (max RC). The fast scale only sets the file's fast-corner lines.
KITS = {
    "ihp": {
        "platform": "ihp-sg13g2",
        "title": "IHP SG13G2",
        "libs": [f"{FLOW}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"],
        "tech_lef": f"{FLOW}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
        "rules": os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"),
        "rules_name": "IHP_rcx_patterns.rules",
        "slow_scale": 1.12,
        "fast_scale": 0.88,
        "sdc": "constraints/func/vtx_tagger_ihp.sdc",
        "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
        "long_um": 50.0,
        "clock_layer": "Metal4",
        "time_unit": ("ns", 1e-9),
    },
    "asap7": {
        "platform": "asap7",
        "title": "ASAP7",
        "libs": sorted(glob.glob(f"{FLOW}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_*.lib*")),
        "tech_lef": f"{FLOW}/platforms/asap7/lef/asap7_tech_1x_201209.lef",
        "rules": f"{FLOW}/platforms/asap7/rcx_patterns.rules",
        "rules_name": "rcx_patterns.rules",
        "slow_scale": 1.0,
        "fast_scale": 1.0,
        "sdc": "constraints/func/vtx_tagger_asap7.sdc",
        "layers": ["M1", "M2", "M3", "M4", "M5", "M6"],
        "long_um": 10.0,
        "clock_layer": "M5",
        "time_unit": ("ps", 1e-12),
    },
}

WORST_PATHS = 200
STEP = {"signal": 1, "clock": 2}
TINY = 1e-10


def say(text):
    print(f"fit_wire_rc: {text}", flush=True)


# Platform setRC.tcl values, in the kit's own units
def read_set_rc(path):
    layers, vias, wires = {}, {}, {}
    for line in open(path):
        line = line.split("#")[0]
        words = line.split()
        if not words:
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = "clock" if "-clock" in words else "signal"
            options = dict(zip([w for w in words[1:] if w not in ("-clock", "-signal")][0::2],
                               [w for w in words[1:] if w not in ("-clock", "-signal")][1::2]))
            wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wires


# Cut resistances of the technology LEF, in ohms
def lef_cut_resistance(path):
    cuts, layer, kind = {}, None, None
    for line in open(path):
        line = line.split("#")[0]
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer, kind = match[1], None
            continue
        if layer and re.match(rf"\s*END\s+{re.escape(layer)}\b", line):
            layer = None
            continue
        if layer and re.match(r"\s*TYPE\s+CUT\b", line):
            kind = "CUT"
        match = re.match(r"\s*RESISTANCE\s+([-\d.eE+]+)\s*;", line)
        if layer and kind == "CUT" and match:
            cuts[layer] = float(match[1])
    return cuts


def run_openroad(tcl_text, folder, name, cores):
    script = os.path.join(folder, f"{name}.tcl")
    log = os.path.join(folder, f"{name}.log")
    with open(script, "w") as stream:
        stream.write(tcl_text + "\nputs \"SESSION DONE\"\n")
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(["taskset", "-c", cores, "openroad", "-no_splash", "-no_init", "-threads", "1",
                                 "-exit", script], cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
    text = open(log).read()
    if result.returncode != 0 or "SESSION DONE" not in text:
        sys.exit(f"fit_wire_rc: openroad session {name} failed, see {log}")
    say(f"session {name} took {time.time() - start:.0f} s")
    return text


def session_head(kit, odb):
    lines = [f"read_liberty {lib}" for lib in kit["libs"]]
    lines += ["suppress_message STA 1212", f"read_db {odb}"]
    return "\n".join(lines) + "\n"


def session_sdc(kit, folder):
    return f"""
set ::clock_tree_built 1
cd {PROJECT}
source {kit['sdc']}
cd {folder}
foreach clock [all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
sta::set_analysis_type_cmd on_chip_variation
"""


# Tcl lines for a set of values in SI units (ohm/um, F/um, ohm)
def rc_lines(values, units, corner=""):
    ohm, farad = units
    flag = f" -corner {corner}" if corner else ""
    lines = []
    for layer, (res, cap) in values["layers"].items():
        lines.append(f"set_layer_rc{flag} -layer {layer} -resistance {res * ohm:.5E} -capacitance {cap * farad:.5E}")
    for via, res in values["vias"].items():
        lines.append(f"set_layer_rc{flag} -via {via} -resistance {res * ohm:.5E}")
    for kind in ("signal", "clock"):
        res, cap = values["wires"][kind]
        lines.append(f"set_wire_rc{flag} -{kind} -resistance {res * ohm:.5E} -capacitance {cap * farad:.5E}")
    return lines


def copy_values(values):
    return {"layers": dict(values["layers"]), "vias": dict(values["vias"]), "wires": dict(values["wires"])}


# SPEF reading: per net the total wire capacitance (F) and, for each load, the
# Elmore delay (s) and the driver-to-load resistance (ohm). Load pin
# capacitance comes from the slow Liberty.
UNIT = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path, pin_caps, wanted):
    nets = {}
    names = {}
    cap_unit = res_unit = 1.0
    with open(path) as stream:
        lines = iter(stream)
        for line in lines:
            if line.startswith("*C_UNIT"):
                words = line.split()
                cap_unit = float(words[1]) * UNIT[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                res_unit = float(words[1]) * UNIT[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                for line in lines:
                    if not line.strip():
                        continue
                    if not line.startswith("*") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                        break
                    key, value = line.split(None, 1)
                    names[key] = unescape(value.strip())
            if line.startswith("*D_NET"):
                net = unescape(line.split()[1])
                net = names.get(net, net)
                body = []
                for line in lines:
                    if line.startswith("*END"):
                        break
                    body.append(line)
                if wanted is None or net in wanted:
                    nets[net] = net_figures(body, names, cap_unit, res_unit, pin_caps)
    return nets


def node_name(token, names):
    token = unescape(token)
    if ":" in token:
        head, tail = token.rsplit(":", 1)
        return f"{names.get(head, head)}:{tail}"
    return names.get(token, token)


def net_figures(body, names, cap_unit, res_unit, pin_caps):
    section = None
    driver = None
    loads = {}
    caps = {}
    edges = []
    for line in body:
        if line.startswith("*CONN"):
            section = "conn"
            continue
        if line.startswith("*CAP"):
            section = "cap"
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        words = line.split()
        if not words:
            continue
        if section == "conn" and words[0] in ("*I", "*P"):
            pin = node_name(words[1], names)
            direction = words[2]
            master = words[words.index("*D") + 1] if "*D" in words else None
            drives = (words[0] == "*I" and direction == "O") or (words[0] == "*P" and direction == "I")
            if drives and driver is None:
                driver = pin
            elif not drives:
                pin_name = pin.rsplit(":", 1)[-1]
                loads[pin] = pin_caps.get((master, pin_name), 0.0)
        elif section == "cap":
            node = node_name(words[1], names)
            caps[node] = caps.get(node, 0.0) + float(words[-1]) * cap_unit
        elif section == "res":
            first, second = node_name(words[1], names), node_name(words[2], names)
            if first != second:
                edges.append((first, second, float(words[3]) * res_unit))
    wire_cap = sum(caps.values())
    delays = elmore(driver, loads, caps, edges) if driver and loads and edges else {}
    return wire_cap, delays


def elmore(driver, loads, caps, edges):
    node_caps = dict(caps)
    for pin, cap in loads.items():
        node_caps[pin] = node_caps.get(pin, 0.0) + cap
    nodes = {driver}
    adjacent = {}
    for first, second, res in edges:
        adjacent.setdefault(first, []).append((second, res))
        adjacent.setdefault(second, []).append((first, res))
        nodes.add(first)
        nodes.add(second)
    if len(edges) == len(nodes) - 1:
        # Tree: downstream capacitance, then delay and resistance from the root
        parent = {driver: (None, 0.0)}
        order = [driver]
        for node in order:
            for other, res in adjacent.get(node, []):
                if other not in parent:
                    parent[other] = (node, res)
                    order.append(other)
        if len(order) == len(nodes):
            below = {node: node_caps.get(node, 0.0) for node in order}
            for node in reversed(order[1:]):
                below[parent[node][0]] += below[node]
            delay = {driver: 0.0}
            path = {driver: 0.0}
            for node in order[1:]:
                up, res = parent[node]
                delay[node] = delay[up] + res * below[node]
                path[node] = path[up] + res
            return {pin: (delay[pin], path[pin]) for pin in loads if pin in delay}
    # Mesh or a broken tree: solve the conductance matrix with the driver grounded
    reached = {driver}
    queue = [driver]
    for node in queue:
        for other, _ in adjacent.get(node, []):
            if other not in reached:
                reached.add(other)
                queue.append(other)
    index = {node: i for i, node in enumerate(sorted(reached - {driver}))}
    if not index or len(index) > 4000:
        return {}
    conductance = numpy.zeros((len(index), len(index)))
    for first, second, res in edges:
        if first not in reached:
            continue
        g = 1.0 / max(res, 1e-6)
        for a, b in ((first, second), (second, first)):
            if a in index:
                conductance[index[a], index[a]] += g
                if b in index:
                    conductance[index[a], index[b]] -= g
    charge = numpy.zeros(len(index))
    for node, i in index.items():
        charge[i] = node_caps.get(node, 0.0)
    inverse = numpy.linalg.inv(conductance)
    delay = inverse @ charge
    return {pin: (delay[index[pin]], inverse[index[pin], index[pin]]) for pin in loads if pin in index}


# Fitting
def percentile(values, share):
    values = numpy.asarray(values, dtype=float)
    return float(numpy.percentile(values, share)) if len(values) else float("nan")


def relative_fit(base, columns, target):
    """Nonnegative x minimising the sum of ((base + columns @ x) / target - 1)^2."""
    rows = columns / target[:, None]
    right = 1.0 - base / target
    count = columns.shape[1]
    best = None
    for mask in range(1, 1 << count):
        chosen = [i for i in range(count) if mask >> i & 1]
        solution, *_ = numpy.linalg.lstsq(rows[:, chosen], right, rcond=None)
        if (solution < 0).any():
            continue
        full = numpy.zeros(count)
        full[chosen] = solution
        error = float(numpy.sum((rows @ full - right) ** 2))
        if best is None or error < best[0]:
            best = (error, full)
    return best[1]


# Resistance of each routing layer at its first width and distance in the
# OpenRCX rules (ohm per nm there), in ohm/um
def rules_resistance(path, layers):
    text = open(path).read()
    figures = {}
    for level, layer in enumerate(layers, 1):
        match = re.search(rf"^Metal {level} RESOVER 0\s*\nDIST count \d+ width \S+\s*\n(\S+) (\S+) (\S+) (\S+)", text, re.M)
        if not match:
            sys.exit(f"fit_wire_rc: no resistance for Metal {level} in {path}")
        figures[layer] = float(match[4]) * 1000.0
    return figures


# Scale s for which the median of (base + s * slope) / target is 1
def centre_scale(base, slope, target):
    low, high = 1e-3, 1e3
    for _ in range(80):
        middle = math.sqrt(low * high)
        if numpy.median((base + slope * middle) / target) < 1.0:
            low = middle
        else:
            high = middle
    return math.sqrt(low * high)


def ratios(estimate, extracted, nets, kind):
    values = []
    for net in nets:
        if net not in estimate or net not in extracted:
            continue
        if kind == "cap":
            if extracted[net][0] > 0:
                values.append(estimate[net][0] / extracted[net][0])
        else:
            for pin, (delay, _) in extracted[net][1].items():
                if delay > 0 and pin in estimate[net][1]:
                    values.append(estimate[net][1][pin][0] / delay)
    return values


def summary(values):
    return (numpy.median(values) if values else float("nan"), percentile(values, 90), len(values))


def main():
    parser = argparse.ArgumentParser(description="Fit the flow's wire RC estimates to sign-off extraction")
    parser.add_argument("kit", choices=sorted(KITS))
    parser.add_argument("--run", default="F3", help="run name for the file's comment")
    parser.add_argument("--results", help="folder of 5_1_grt.odb and 6_final.odb")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--out", help="wire RC file to write (default flow/KIT/wire_rc.tcl)")
    parser.add_argument("--cores", default="11")
    arguments = parser.parse_args()

    kit = KITS[arguments.kit]
    results = arguments.results or f"{PROJECT}/build/vtx_tagger_{arguments.kit}/results/{kit['platform']}/vtx_tagger/base"
    out = arguments.out or f"{PROJECT}/flow/{arguments.kit}/wire_rc.tcl"
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    routed = f"{results}/6_final.odb"
    global_routed = f"{results}/5_1_grt.odb"
    for path in [routed, global_routed, kit["rules"], kit["tech_lef"], *kit["libs"]]:
        if not os.path.exists(path):
            sys.exit(f"fit_wire_rc: {path} is missing")
    if not kit["libs"]:
        sys.exit("fit_wire_rc: no slow Liberty found")

    # Read the platform's values and the LEF's cuts
    set_rc = f"{FLOW}/platforms/{kit['platform']}/setRC.tcl"
    old_layers, old_vias, old_wires = read_set_rc(set_rc)
    lef_cuts = lef_cut_resistance(kit["tech_lef"])
    say(f"{kit['title']}: {len(old_layers)} layers and {len(old_vias)} vias in {set_rc}; LEF cuts {lef_cuts or 'none'}")

    # Extract the routed layout as sign-off does and time it at the slow corner
    say("extracting 6_final.odb")
    cuts = set(old_vias) | set(lef_cuts)
    cut_lines = "\n".join(f"[[ord::get_db_tech] findLayer {name}] setResistance " +
                          (f"{lef_cuts[name]}" if name in lef_cuts else f"[sta::resistance_ui_sta {old_vias[name]}]")
                          for name in sorted(cuts))
    text = run_openroad(session_head(kit, routed) + f"""
puts "UNITS [sta::resistance_sta_ui 1.0] [sta::capacitance_sta_ui 1.0]"
{cut_lines}
foreach layer [[ord::get_db_tech] getLayers] {{
  if {{[$layer getType] eq "CUT"}} {{ puts "CUT [$layer getName] [$layer getResistance]" }}
}}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {kit['rules']}
write_spef extracted_raw.spef
set stream [open extracted_raw.spef]
set spef [read $stream]
close $stream
set stream [open extracted.spef w]
puts -nonewline $stream [string map {{"*C_UNIT 1 PF" "*C_UNIT {kit['slow_scale']} PF"}} $spef]
close $stream
unset spef
file delete extracted_raw.spef
read_spef extracted.spef
{session_sdc(kit, work)}
puts "WORST [sta::worst_slack_cmd max]"

# Pin capacitance of every used input pin
set masters {{}}
foreach inst [[ord::get_db_block] getInsts] {{ dict set masters [[$inst getMaster] getName] 1 }}
foreach master [dict keys $masters] {{
  set cell [get_lib_cells -quiet */$master]
  if {{$cell eq ""}} continue
  foreach pin [get_lib_pins -of_objects $cell] {{
    if {{[get_property $pin direction] eq "input"}} {{
      puts "PINCAP $master [get_property $pin name] [sta::capacitance_ui_sta [get_property $pin capacitance]]"
    }}
  }}
}}

# Nets of the worst setup paths
set ends [sta::find_timing_paths -path_delay max -group_path_count {WORST_PATHS} -endpoint_path_count 1 -sort_by_slack]
set ends [lrange [lsort -real -index 0 [lmap end $ends {{ list [$end slack] $end }}]] 0 {WORST_PATHS - 1}]
foreach item $ends {{
  set end [lindex $item 1]
  foreach pin [[$end path] pins] {{
    # A port's own pin has no net object of its own
    if {{[catch {{get_full_name [get_nets -of_objects $pin]}} name] == 0 && $name ne ""}} {{
      puts "WORSTNET [lindex $item 0] $name"
    }}
  }}
}}
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] eq "CLOCK"}} {{ puts "CLOCKNET [$net getName]" }}
}}
""", work, "extract", arguments.cores)
    ohm_ui, farad_ui = (float(x) for x in re.search(r"^UNITS (\S+) (\S+)$", text, re.M).groups())
    units = (ohm_ui, farad_ui)
    signoff_slack = float(re.search(r"^WORST (\S+)$", text, re.M)[1])
    pin_caps = {(master, pin): float(cap) for master, pin, cap in re.findall(r"^PINCAP (\S+) (\S+) (\S+)$", text, re.M)}
    worst_nets = set(re.findall(r"^WORSTNET \S+ (\S+)$", text, re.M))
    clock_nets = set(re.findall(r"^CLOCKNET (\S+)$", text, re.M))
    used_cuts = dict(re.findall(r"^CUT (\S+) (\S+)$", text, re.M))
    say(f"extracted; slack at slow {signoff_slack / kit['time_unit'][1]:.4f} {kit['time_unit'][0]}, {len(worst_nets)} nets on the "
        f"{WORST_PATHS} worst paths, {len(clock_nets)} clock nets, cuts {used_cuts}")

    # Old values in SI units; vias taken from the LEF where it has them
    old = {"layers": {name: (r / ohm_ui, c / farad_ui) for name, (r, c) in old_layers.items()},
           "vias": {name: ohms / ohm_ui for name, ohms in old_vias.items()},
           "wires": {kind: (r / ohm_ui, c / farad_ui) for kind, (r, c) in old_wires.items()}}
    vias = {name: (lef_cuts[name] if name in lef_cuts else ohms) for name, ohms in old["vias"].items()}
    fitted_layers = kit["layers"]
    probe_cap = old["layers"][fitted_layers[1]][1]

    # Estimate with the old values, and with one layer at a time for capacitance
    say("estimating 5_1_grt.odb: capacitance of each layer, placement at two wire R and C")
    body = [session_head(kit, global_routed), session_sdc(kit, work)]
    for layer in fitted_layers:
        values = copy_values(old)
        values["layers"] = {name: (res, probe_cap if name == layer else TINY / farad_ui)
                            for name, (res, cap) in old["layers"].items()}
        body += rc_lines(values, units) + [f"estimate_parasitics -global_routing -spef_file cap_{layer}.spef"]
    for res_scale in (1, 2):
        for cap_scale in (1, 2):
            values = copy_values(old)
            values["vias"] = vias
            # Clock wires step by 2 where signal wires step by 1, so that each
            # net shows which of the two the estimate gave it
            values["wires"] = {kind: (res * (1 + STEP[kind] * (res_scale - 1)), cap * (1 + STEP[kind] * (cap_scale - 1)))
                               for kind, (res, cap) in old["wires"].items()}
            name = f"placement_r{res_scale}_c{cap_scale}"
            body += rc_lines(values, units) + [f"estimate_parasitics -placement -spef_file {name}.spef"]
    run_openroad("\n".join(body), work, "estimate_basis", arguments.cores)

    say("reading extraction")
    extracted = read_spef(f"{work}/extracted.spef", pin_caps, None)
    say(f"{len(extracted)} extracted nets")

    # Lengths on each layer from the capacitance basis
    lengths = {}
    for layer in fitted_layers:
        basis = read_spef(f"{work}/cap_{layer}.spef", pin_caps, set(extracted))
        for net, (cap, _) in basis.items():
            lengths.setdefault(net, {})[layer] = cap / probe_cap
        os.remove(f"{work}/cap_{layer}.spef")
    totals = {net: sum(per_layer.values()) for net, per_layer in lengths.items()}

    # Net sets: long signal nets, worst-path nets, clock nets
    long_nets = {net for net, length in totals.items()
                 if length > kit["long_um"] and net not in clock_nets and net in extracted}
    worst = {net for net in worst_nets if net in extracted and net in totals and net not in clock_nets}
    fit_nets = sorted(long_nets | worst)
    candidates = {net for net, length in totals.items() if length > kit["long_um"] and net in extracted} | worst
    say(f"{len(long_nets)} signal nets over {kit['long_um']} um, {len(worst)} worst-path nets")
    share = {layer: sum(lengths[net].get(layer, 0) for net in fit_nets) for layer in fitted_layers}
    whole = sum(share.values())
    say("layer share of the fitted nets: " + ", ".join(f"{layer} {100 * share[layer] / whole:.1f}%" for layer in fitted_layers))
    active = [layer for layer in fitted_layers if share[layer] > 0.02 * whole]

    # Fit layer capacitance on the long nets, then centre the median ratio at 1
    target = numpy.array([extracted[net][0] for net in fit_nets])
    columns = numpy.array([[lengths[net].get(layer, 0.0) for layer in active] for net in fit_nets])
    fixed = numpy.array([sum(lengths[net].get(layer, 0.0) * old["layers"][layer][1]
                             for layer in fitted_layers if layer not in active) for net in fit_nets])
    layer_caps = relative_fit(fixed, columns, target)
    estimate = fixed + columns @ layer_caps
    centre = 1.0 / numpy.median(estimate / target)
    layer_caps *= centre
    new = copy_values(old)
    new["vias"] = vias
    for layer, cap in zip(active, layer_caps):
        new["layers"][layer] = (old["layers"][layer][0], cap)
    say("layer capacitance fit (fF/um): " + ", ".join(f"{layer} {old['layers'][layer][1] * 1e15:.4f} -> "
                                                      f"{new['layers'][layer][1] * 1e15:.4f}" for layer in active))

    # Placement capacitance: one scale for signal nets and one for clock nets
    placement = {}
    for res_scale in (1, 2):
        for cap_scale in (1, 2):
            name = f"placement_r{res_scale}_c{cap_scale}"
            placement[(res_scale, cap_scale)] = read_spef(f"{work}/{name}.spef", pin_caps, candidates)
            os.remove(f"{work}/{name}.spef")
    estimated_as = {net: "clock" if placement[(1, 2)][net][0] > 2.5 * placement[(1, 1)][net][0] else "signal"
                    for net in candidates if net in placement[(1, 1)] and placement[(1, 1)][net][0] > 0}
    clock_long = sorted(net for net, kind in estimated_as.items() if kind == "clock")
    placement_signal = [net for net in fit_nets if estimated_as.get(net) == "signal"]
    as_signal = sorted(net for net in clock_nets & candidates if estimated_as.get(net) == "signal")
    say(f"{len(clock_long)} nets over {kit['long_um']} um take the clock wire values; {len(as_signal)} clock-tree nets "
        f"take the signal values (for example {', '.join(as_signal[:3])})")
    for kind, nets in (("signal", placement_signal), ("clock", clock_long)):
        values = ratios(placement[(1, 1)], extracted, nets, "cap")
        if not values:
            say(f"placement {kind}: no net to fit, values kept")
            continue
        cap_scale = 1.0 / numpy.median(values)
        # Delay is bilinear in the wire's r and c: interpolate at the fitted c,
        # then take the r scale that centres the median delay ratio
        pairs = []
        for net in nets:
            if net not in placement[(1, 1)]:
                continue
            for pin, (delay, _) in extracted[net][1].items():
                corners = [placement[key][net][1].get(pin, (None,))[0] for key in ((1, 1), (1, 2), (2, 1), (2, 2))]
                if delay <= 0 or None in corners:
                    continue
                t11, t12, t21, t22 = corners
                step = STEP[kind]
                low_r = t11 + (t12 - t11) * (cap_scale - 1) / step
                high_r = t21 + (t22 - t21) * (cap_scale - 1) / step
                slope = (high_r - low_r) / step
                pairs.append((low_r - slope, slope, delay))
        pairs = numpy.array(pairs)
        res_scale = centre_scale(pairs[:, 0], pairs[:, 1], pairs[:, 2]) if len(pairs) else 1.0
        res, cap = old["wires"][kind]
        new["wires"][kind] = (res * res_scale, cap * cap_scale)
        say(f"placement {kind}: capacitance x{cap_scale:.3f}, resistance x{res_scale:.3f}")

    # Layer resistance: the extraction rules' figures at minimum width and
    # spacing, times one scale that centres the median wire delay. A free fit
    # for each layer drove Metal2 to zero on IHP, since its global-route
    # lengths are mostly pin hops beside the vias.
    rule_res = rules_resistance(kit["rules"], fitted_layers)
    say("extraction rules' resistance (ohm/um): " + ", ".join(f"{layer} {rule_res[layer]:.3f}" for layer in fitted_layers))
    say("estimating 5_1_grt.odb: resistance at zero and at the rules' figures")
    body = [session_head(kit, global_routed), session_sdc(kit, work)]
    values = copy_values(new)
    values["layers"] = {name: (TINY / ohm_ui if name in rule_res else res, cap) for name, (res, cap) in new["layers"].items()}
    body += rc_lines(values, units) + ["estimate_parasitics -global_routing -spef_file res_none.spef"]
    values["layers"] = {name: (rule_res.get(name, res), cap) for name, (res, cap) in new["layers"].items()}
    body += rc_lines(values, units) + ["estimate_parasitics -global_routing -spef_file res_rules.spef"]
    run_openroad("\n".join(body), work, "estimate_resistance", arguments.cores)
    base = read_spef(f"{work}/res_none.spef", pin_caps, set(fit_nets))
    ruled = read_spef(f"{work}/res_rules.spef", pin_caps, set(fit_nets))
    for name in ("res_none", "res_rules"):
        os.remove(f"{work}/{name}.spef")
    rows = []
    for net in fit_nets:
        if net not in base or net not in ruled:
            continue
        for pin, (delay, _) in extracted[net][1].items():
            if delay > 0 and pin in base[net][1] and pin in ruled[net][1]:
                rows.append((base[net][1][pin][0], ruled[net][1][pin][0] - base[net][1][pin][0], delay))
    rows = numpy.array(rows)
    res_scale = centre_scale(rows[:, 0], rows[:, 1], rows[:, 2])
    for layer in fitted_layers:
        new["layers"][layer] = (rule_res[layer] * res_scale, new["layers"][layer][1])
    say(f"layer resistance: rules x{res_scale:.3f}; " + ", ".join(f"{layer} {old['layers'][layer][0]:.3f} -> "
                                                                  f"{new['layers'][layer][0]:.3f}" for layer in fitted_layers))

    # Check both sets of values with fresh estimates and timing
    # A session for each, because set_wire_rc -layer leaves its layer listed
    # for the clock estimates that follow
    slack = {}
    for name, values in (("old", old), ("new", new)):
        say(f"checking the {name} values on 5_1_grt.odb")
        body = [session_head(kit, global_routed), session_sdc(kit, work)] + rc_lines(values, units)
        body += [f"estimate_parasitics -global_routing -spef_file check_grt_{name}.spef",
                 "puts \"SLACK [sta::worst_slack_cmd max]\"",
                 f"estimate_parasitics -placement -spef_file check_placement_{name}.spef",
                 f"set_wire_rc -clock -layer {kit['clock_layer']}",
                 f"estimate_parasitics -placement -spef_file check_clock_layer_{name}.spef"]
        text = run_openroad("\n".join(body), work, f"estimate_check_{name}", arguments.cores)
        slack[name] = float(re.search(r"^SLACK (\S+)$", text, re.M)[1])
    wanted = set(fit_nets) | set(clock_long) | worst
    checks = {}
    for kind in ("placement", "clock_layer", "grt"):
        for name in ("old", "new"):
            checks[(kind, name)] = read_spef(f"{work}/check_{kind}_{name}.spef", pin_caps, wanted)

    # Table of ratios estimate / extraction
    table = []
    for label, nets in ((f"signal nets over {kit['long_um']:g} um and worst-path nets", fit_nets),
                        (f"nets of the {WORST_PATHS} worst paths", sorted(worst)),
                        (f"clock nets over {kit['long_um']:g} um", clock_long)):
        for kind in ("grt", "placement") + (("clock_layer",) if "clock" in label else ()):
            for name in ("old", "new"):
                cap = summary(ratios(checks[(kind, name)], extracted, nets, "cap"))
                delay = summary(ratios(checks[(kind, name)], extracted, nets, "delay"))
                table.append((label, kind, name, cap, delay))
    unit_name, unit_seconds = kit["time_unit"]
    report = [f"{kit['title']} run {arguments.run}: estimate / extraction ({kit['rules_name']}, capacitance x{kit['slow_scale']})",
              f"{'net set':58} {'estimate':12} {'values':6} {'cap median':>10} {'cap p90':>8} {'delay median':>12} {'delay p90':>9} {'count':>6}"]
    for label, kind, name, cap, delay in table:
        report.append(f"{label:58} {kind:12} {name:6} {cap[0]:10.3f} {cap[1]:8.3f} {delay[0]:12.3f} {delay[1]:9.3f} {cap[2]:6d}")
    report.append(f"worst setup slack at slow, 5_1_grt.odb, global-routing estimate: old {slack['old'] / unit_seconds:.4f} {unit_name}, "
                  f"new {slack['new'] / unit_seconds:.4f} {unit_name}; extracted 6_final.odb {signoff_slack / unit_seconds:.4f} {unit_name}")
    report_path = f"{work}/fit_report.txt"
    with open(report_path, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report), flush=True)

    # Write the wire RC file
    first = table[0]
    cap_old = next(row for row in table if row[0] == first[0] and row[1] == "grt" and row[2] == "old")
    cap_new = next(row for row in table if row[0] == first[0] and row[1] == "grt" and row[2] == "new")
    fast = kit["fast_scale"] / kit["slow_scale"]
    scale = f" at the slow corner's capacitance x{kit['slow_scale']}" if kit["slow_scale"] != 1 else ""
    cuts_note = ("Cuts are the technology LEF's, as sign-off takes them." if lef_cuts
                 else "The technology LEF has no cut resistance, so the cuts keep setRC.tcl's, as sign-off does.")
    note = (f"Generated by {GENERATOR} from run {arguments.run}: global-route estimates of 5_1_grt.odb "
            f"fitted to 6_final.odb extracted with {kit['rules_name']}{scale}, on {len(fit_nets)} signal nets "
            f"over {kit['long_um']:g} um and the nets of the {WORST_PATHS} worst paths. Estimate over extraction, "
            f"median (p90): capacitance {cap_old[3][0]:.2f} ({cap_old[3][1]:.2f}) before, {cap_new[3][0]:.2f} "
            f"({cap_new[3][1]:.2f}) after; wire delay {cap_old[4][0]:.2f} ({cap_old[4][1]:.2f}) before, "
            f"{cap_new[4][0]:.2f} ({cap_new[4][1]:.2f}) after. Worst setup slack at slow on the global-route "
            f"estimate: {slack['old'] / unit_seconds:.3f} {unit_name} before, {slack['new'] / unit_seconds:.3f} "
            f"{unit_name} after, {signoff_slack / unit_seconds:.3f} {unit_name} extracted. {cuts_note} The "
            f"placement values are fitted on the same nets, and the clock values on the {len(clock_long)} nets "
            f"over {kit['long_um']:g} um that the placement estimate treats as clock.")
    lines = [f"# Wire RC of {kit['title']}", ""]
    lines += ["# " + line for line in textwrap.wrap(note, 76)] + [""]
    lines += ["# Routing layers"] + [line for line in rc_lines(new, units) if "-layer" in line]
    lines += ["", "# Cuts"] + [line for line in rc_lines(new, units) if "-via" in line]
    lines += ["", "# Placement and clock tree estimates"] + [line for line in rc_lines(new, units) if "set_wire_rc" in line]
    if fast != 1.0:
        fast_values = copy_values(new)
        fast_values["layers"] = {name: (res, cap * fast) for name, (res, cap) in new["layers"].items()}
        fast_values["wires"] = {kind: (res, cap * fast) for kind, (res, cap) in new["wires"].items()}
        lines += ["", f"# Scale capacitance at the fast corner by {kit['fast_scale']}/{kit['slow_scale']}, as sign-off's min RC",
                  "if {[sta::find_scene fast] ne \"NULL\"} {"]
        lines += ["  " + line for line in rc_lines(fast_values, units, "fast") if "-via" not in line]
        lines += ["}"]
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    say(f"wrote {out} and {report_path}")


if __name__ == "__main__":
    main()
