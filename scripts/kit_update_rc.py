#!/usr/bin/env python3
"""Kit update: Metal1 to Metal5 wire capacitance +10% in copies of the extraction rules and the layer RC."""

import argparse
import filecmp
import os
import re
import sys
from pathlib import Path

SCALE = 1.10
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]


def fail(message, status=1):
    print(f"ERROR {message}")
    sys.exit(status)


def routing_layers(tech_lef):
    """Routing layers of the technology LEF, bottom first, with their widths."""
    layers = []
    name = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append([name, None])
        elif name and words and words[0] == "WIDTH" and layers and layers[-1][0] == name and layers[-1][1] is None:
            layers[-1][1] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
    return layers


def number(value):
    return f"{value:.6g}"


def scale_rules(source, levels):
    """Scale coupling and ground capacitance of wires on the given routing levels.

    OpenRCX's DIST rows read: spacing, coupling, fringe, resistance. RESOVER tables hold
    resistance against spacing pairs, so they are copied unchanged."""
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
    width_row = re.compile(r"^WIDTH Table \d+ entries:\s*(\S+)")
    out = []
    level = None
    kind = None
    in_table = False
    counts = {}
    examples = []
    widths = {}
    for line in source.read_text().splitlines():
        match = header.match(line)
        if match:
            level, kind = int(match.group(1)), match.group(2)
            in_table = False
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif level is not None and width_row.match(line):
            widths.setdefault(level, float(width_row.match(line).group(1)))

        if in_table and not line.startswith("DIST") and level in levels and kind != "RESOVER":
            words = line.split()
            if len(words) != 4:
                fail(f"{source}: unparsed row in Metal {level} {kind}: {line!r}")
            spacing, coupling, fringe, resistance = words
            new = " ".join([spacing, number(float(coupling) * SCALE), number(float(fringe) * SCALE), resistance])
            if float(coupling) or float(fringe):
                counts[level] = counts.get(level, 0) + 1
                if len(examples) < len(levels) and (not examples or examples[-1][0] != level):
                    examples.append((level, kind, line, new))
            line = new
        out.append(line)
    return "\n".join(out) + "\n", counts, examples, widths


def scale_layer_rc(source, layers):
    """set_layer_rc capacitance of the given layers, and the average wire RC that rests on them."""
    layer_rc = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+)(\S+)(.*)$")
    wire_rc = re.compile(r"^(set_wire_rc\s+.*-capacitance\s+)(\S+)(.*)$")
    out = [f"# {source}, Metal1 to Metal5 capacitance x{SCALE:.2f} (scripts/kit_update_rc.py)"]
    changes = []
    for line in source.read_text().splitlines():
        match = layer_rc.match(line)
        if match and match.group(2) in layers:
            new = f"{match.group(1)}{number(float(match.group(3)) * SCALE)}{match.group(4)}"
            changes.append((line, new))
            line = new
        match = wire_rc.match(line)
        if match:
            new = f"{match.group(1)}{number(float(match.group(2)) * SCALE)}{match.group(3)}"
            changes.append((line, new))
            line = new
        out.append(line)
    return "\n".join(out) + "\n", changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/kit_update", help="folder for the changed copies")
    args = parser.parse_args()

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    project = Path(os.environ.get("PROJECT_DIR", Path(__file__).resolve().parent.parent))
    platform = flow_home / "platforms" / "ihp-sg13g2"
    rules = (platform / "rcx_patterns.rules").resolve()
    # Sign-off's parasitics run reads the kit's LibreLane copy of the same rules
    kit_rules = pdk_root / "ihp-sg13g2" / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
    tech_lef = platform / "lef" / "sg13g2_tech.lef"
    own_layer_rc = project / "flow" / "common" / "layer_rc.tcl"
    layer_rc = own_layer_rc if own_layer_rc.exists() else platform / "setRC.tcl"
    for path in (rules, kit_rules, tech_lef, layer_rc):
        if not path.is_file():
            fail(f"missing {path}", 2)
    if not filecmp.cmp(rules, kit_rules, shallow=False):
        fail(f"{rules} and {kit_rules} differ: the flow and sign-off would read different rules")

    out = Path(args.out)

    # Rule levels are the routing layers in order
    routing = routing_layers(tech_lef)
    levels = {index + 1: name for index, (name, _) in enumerate(routing) if name in LAYERS}
    if sorted(levels.values()) != sorted(LAYERS):
        fail(f"{tech_lef}: routing layers {[name for name, _ in routing]} lack some of {LAYERS}")

    # Extraction rules
    rules_out = out / rules.name
    rules_text, counts, examples, widths = scale_rules(rules, levels)
    print(f"Extraction rules {rules} -> {rules_out} (capacitance x{SCALE:.2f})")
    for level, name in sorted(levels.items()):
        lef_width = routing[level - 1][1]
        if widths.get(level) != lef_width:
            fail(f"rules level {level} has width {widths.get(level)}, {name} in the LEF {lef_width}")
        print(f"  Metal {level} = {name} (width {lef_width} um): {counts.get(level, 0)} rows scaled")
        if not counts.get(level):
            fail(f"no capacitance of {name} found in {rules}")
    for level, kind, before, after in examples:
        print(f"  Metal {level} {kind}: {before}  ->  {after}")

    # Layer RC
    layer_rc_out = out / "layer_rc.tcl"
    layer_rc_text, changes = scale_layer_rc(layer_rc, LAYERS)
    print(f"Layer RC {layer_rc} -> {layer_rc_out}")
    for before, after in changes:
        print(f"  {before}\n    -> {after}")
    changed_layers = {line.split()[2] for line, _ in changes if line.startswith("set_layer_rc")}
    if not changed_layers:
        fail(f"no set_layer_rc capacitance of {', '.join(LAYERS)} in {layer_rc}")
    for name in LAYERS:
        if name not in changed_layers:
            print(f"  note: {layer_rc} sets no capacitance of {name}, so none is scaled there")

    # Both copies are written only once both are complete
    out.mkdir(parents=True, exist_ok=True)
    rules_out.write_text(rules_text)
    layer_rc_out.write_text(layer_rc_text)
    print(f"Written {rules_out} and {layer_rc_out}")


if __name__ == "__main__":
    main()
