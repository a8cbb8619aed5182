"""GDS of the hand-off against its abstract, and Liberty timing against flat timing."""

import math
import re
import sys
from pathlib import Path

# Largest difference between Liberty and flat slack at a port (ps)
BOUND_PS = 5.0

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CLOCKS = {"clk", "ring_clk"}
SCAN_PORTS = re.compile(r"^(scan_in|scan_out)\[\d+\]$|^ring_scan_(in|out)$")

# rst_n and ring_rst_n are bounded by set_max_delay -ignore_clock_latency
# to their synchronizers and have no hold check, so their setup is compared
# and their hold must be absent on both sides. scan_en is held by case
# analysis in both modes.
RESETS = {"rst_n", "ring_rst_n"}
NOT_COMPARED = {"scan_en"}

CHECKS = ("setup rise", "setup fall", "hold rise", "hold fall")

# Layers of the hand-off GDS, as the integration notes list them, with the
# names that the kit's layer map gives them. The GDS must hold exactly
# these: a layer outside the kit's map would reach the top's merge, and a
# missing one means a part of the layout was lost.
HANDOFF_LAYERS = {
    (1, 0): "well drawing", (1, 251): "well pin", (2, 0): "fin drawing",
    (3, 251): "P_SUB pin", (7, 0): "Gate drawing", (10, 0): "GCut drawing",
    (11, 0): "Active drawing", (12, 0): "Nselect drawing", (13, 0): "Pselect drawing",
    (16, 0): "LIG drawing", (17, 0): "LISD drawing", (18, 0): "V0 drawing",
    (19, 0): "M1 drawing", (19, 251): "M1 pin", (20, 0): "M2 drawing",
    (20, 251): "M2 pin", (21, 0): "V1 drawing", (25, 0): "V2 drawing",
    (30, 0): "M3 drawing", (35, 0): "V3 drawing", (40, 0): "M4 drawing",
    (40, 2): "M4 label", (40, 251): "M4 pin", (45, 0): "V4 drawing",
    (50, 0): "M5 drawing", (50, 2): "M5 label", (50, 251): "M5 pin",
    (55, 0): "V5 drawing", (60, 0): "M6 drawing", (60, 2): "M6 label",
    (60, 251): "M6 pin", (65, 0): "V6 drawing", (70, 0): "M7 drawing",
    (70, 2): "M7 label", (70, 251): "M7 pin", (75, 0): "V7 drawing",
    (80, 0): "M8 drawing", (80, 2): "M8 label", (80, 251): "M8 pin",
    (85, 0): "V8 drawing", (88, 0): "SDT drawing", (90, 0): "M9 drawing",
    (90, 2): "M9 label", (90, 251): "M9 pin", (97, 0): "SLVT drawing",
    (98, 0): "LVT drawing", (100, 0): "BOUNDARY drawing",
}

failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {text}")


def abstract_outline(lef_file):
    name = None
    size = None
    for line in Path(lef_file).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        match = re.match(r"^\s*SIZE (\S+) BY (\S+) ;$", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    if name is None or size is None:
        raise SystemExit(f"FAIL {lef_file} has no MACRO or SIZE")
    return name, size


def check_gds(gds_file, lef_file):
    import klayout.db

    name, (width, height) = abstract_outline(lef_file)
    layout = klayout.db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    print(f"GDS {gds_file}: top cells {', '.join(cell.name for cell in tops)}")
    if len(tops) != 1 or tops[0].name != name:
        fail(f"the GDS's top cell is not exactly one cell named {name}")
        return
    # Layers that hold shapes, against the stated list
    layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            layers.add((info.layer, info.datatype))
    print(f"GDS layers: {len(layers)} with shapes, {len(HANDOFF_LAYERS)} stated")
    for layer in sorted(layers - set(HANDOFF_LAYERS)):
        fail(f"the GDS has layer {layer[0]}/{layer[1]}, which is not in the hand-off's layer list")
    for layer in sorted(set(HANDOFF_LAYERS) - layers):
        fail(f"the GDS has no shape on {layer[0]}/{layer[1]} ({HANDOFF_LAYERS[layer]}), which the hand-off's layer list holds")

    box = tops[0].dbbox()
    print(f"GDS bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}, abstract 0 0 {width} {height}")
    if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) >= 0.0005:
        fail(f"the GDS's bounding box {box} differs from the abstract's outline 0,0 to {width},{height}")
        for index in layout.layer_indexes():
            layer_box = tops[0].dbbox_per_layer(index)
            if layer_box.empty():
                continue
            if layer_box.left < -0.0005 or layer_box.bottom < -0.0005 \
                    or layer_box.right > width + 0.0005 or layer_box.top > height + 0.0005:
                fail(f"layer {layout.get_info(index)} of the GDS reaches {layer_box}")


def read_table(path):
    means = {}
    ports = {}
    if not path.exists():
        fail(f"{path} is missing")
        return None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "mean" and len(words) == 3:
            means[words[1]] = float(words[2])
        elif words[0] == "port" and len(words) == 7 and words[2] in ("in", "out"):
            values = []
            for word in words[3:]:
                values.append(math.inf if word == "INF" else float(word))
            ports[words[1]] = (words[2], values)
        else:
            fail(f"{path} line {number} not read: {line}")
    return means, ports


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def check_timing(folder):
    folder = Path(folder)
    for corner in CORNERS:
        for mode in MODES:
            flat = read_table(folder / f"flat_{corner}_{mode}.txt")
            model = read_table(folder / f"model_{corner}_{mode}.txt")
            if flat is None or model is None:
                continue
            flat_means, flat_ports = flat
            _, model_ports = model
            for clock, mean in sorted(flat_means.items()):
                print(f"{corner} {mode}: mean arrival of {clock} at its registers {mean:.1f} ps from the pin")

            for port in sorted(set(flat_ports) ^ set(model_ports)):
                side = "netlist" if port in flat_ports else "Liberty view"
                fail(f"{corner} {mode}: port {port} is only in the {side}")

            compared = 0
            worst = {}
            misses = {}
            for port in sorted(set(flat_ports) & set(model_ports)):
                if port in CLOCKS or port in NOT_COMPARED:
                    continue
                if mode == "shift" and not SCAN_PORTS.match(port):
                    continue
                direction, flat_values = flat_ports[port]
                _, model_values = model_ports[port]
                compared += 1
                for kind in ("setup", "hold"):
                    pair = flat_values[0:2] if kind == "setup" else flat_values[2:4]
                    if port in RESETS and kind == "hold":
                        if not all(math.isinf(value) for value in flat_values[2:4] + model_values[2:4]):
                            fail(f"{corner} {mode}: reset {port} has a hold check, flat {flat_values[2:4]}, "
                                 f"Liberty view {model_values[2:4]}")
                    elif all(math.isinf(value) for value in pair):
                        fail(f"{corner} {mode}: port {port} has no {kind} check in flat timing")
                for check, flat_value, model_value in zip(CHECKS, flat_values, model_values):
                    if math.isinf(flat_value) or math.isinf(model_value):
                        if flat_value != model_value:
                            fail(f"{corner} {mode}: {check} at {port} is {flat_value} flat, {model_value} from the Liberty view")
                        continue
                    difference = model_value - flat_value
                    key = check.split()[0]
                    if key not in worst or abs(difference) > abs(worst[key][0]):
                        worst[key] = (difference, port, model_value, flat_value)
                    if abs(difference) > BOUND_PS:
                        entry = misses.setdefault((key, group(port)), [set(), None])
                        entry[0].add(port)
                        if entry[1] is None or abs(difference) > abs(entry[1][0]):
                            entry[1] = (difference, port, model_value, flat_value)

            if compared == 0:
                fail(f"{corner} {mode}: no port compared")
                continue
            for key, (difference, port, model_value, flat_value) in sorted(worst.items()):
                print(f"{corner} {mode}: {compared} ports, worst {key} difference {difference:+.1f} ps at {port} "
                      f"(Liberty {model_value:.1f}, flat {flat_value:.1f})")
            for (key, name), (ports, (difference, port, model_value, flat_value)) in sorted(misses.items()):
                figures = f"(Liberty slack {model_value:.1f}, flat {flat_value:.1f})"
                if len(ports) > 1:
                    fail(f"{corner} {mode} {key}: {len(ports)} ports of {name} off by more than {BOUND_PS:.0f} ps, "
                         f"worst {difference:+.1f} ps at {port} {figures}")
                else:
                    fail(f"{corner} {mode} {key}: {port} off by {difference:+.1f} ps {figures}")
            for port in sorted(RESETS):
                if mode != "func":
                    continue
                if port not in flat_ports or port not in model_ports:
                    fail(f"{corner} {mode}: reset {port} is missing from a side")
                    continue
                print(f"{corner} {mode}: {port} setup slack {min(flat_ports[port][1][0:2]):.1f} ps flat, "
                      f"{min(model_ports[port][1][0:2]):.1f} ps from the Liberty view")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "gds":
        check_gds(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "timing":
        check_timing(sys.argv[2])
    else:
        raise SystemExit("usage: check_views.py gds GDS LEF | timing FOLDER")
    print(f"{sys.argv[1]}: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
