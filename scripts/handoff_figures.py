"""Figures of one run for the integration notes and the run record.

Reads the run's own outputs under WORK_HOME (the build folder of the run)
and prints, naming each source:
  pins by group, side and layer           figures/pins.tsv
  supply straps                            figures/straps.tsv
  mean clock arrival at SS and FF          figures/margins_*.tsv (BUFx2 driver),
                                           check_views/flat_*_func.txt (ideal edge),
                                           logs/.../clock_skew_*.log (own clock check)
  port margins by group in func            figures/margins_*.tsv
  power at TT on the workload by group     signoff/power/instances.tsv, figures/kinds.tsv,
                                           the SRAM power that the limits add
  current and IR drop by rail              signoff/ir/VDD.log, signoff/ir/VSS.log
  scan chain lengths                       checks/scan/run.log
  views against flat timing                check_views/timing.txt

A missing file, or a line that is not read, stops the script with an error.

usage: handoff_figures.py WORK_HOME LIMITS_TOML
"""

import math
import re
import sys
import tomllib
from pathlib import Path

SUPPLY_V = 0.7

# Port groups in the order of the integration notes
PORT_GROUPS = [
    ("west_llr[0:383]", lambda p, i: p == "west_llr" and i < 384),
    ("west_valid, west_hold", lambda p, i: p in ("west_valid", "west_hold")),
    ("west_llr[384:767]", lambda p, i: p == "west_llr" and i >= 384),
    ("east symbols 0 to 11", lambda p, i: (p == "east_data" and i < 120) or (p == "east_flag" and i < 12)),
    ("east_valid", lambda p, i: p == "east_valid"),
    ("east symbols 12 to 23", lambda p, i: (p == "east_data" and i >= 120) or (p == "east_flag" and i >= 12)),
    ("clk", lambda p, i: p == "clk"),
    ("rst_n", lambda p, i: p == "rst_n"),
    ("scan_en", lambda p, i: p == "scan_en"),
    ("scan_in", lambda p, i: p == "scan_in"),
    ("scan_out", lambda p, i: p == "scan_out"),
    ("ring ports", lambda p, i: p.startswith("ring_")),
]

# Budget groups for the margins
MARGIN_GROUPS = [
    ("west_llr, west_valid, west_hold", lambda p: p.startswith("west_")),
    ("east_data, east_flag, east_valid", lambda p: p.startswith("east_")),
    ("scan_in", lambda p: p == "scan_in"),
    ("scan_out", lambda p: p == "scan_out"),
    ("ring_in_data, ring_in_valid, ring_scan_in", lambda p: p in ("ring_in_data", "ring_in_valid", "ring_scan_in")),
    ("ring_out_data, ring_out_valid, ring_scan_out", lambda p: p in ("ring_out_data", "ring_out_valid", "ring_scan_out")),
    ("rst_n", lambda p: p == "rst_n"),
    ("ring_rst_n", lambda p: p == "ring_rst_n"),
]

# Power groups: the cell census's kinds, with the tree builder's dummy loads
# apart from the tree's buffers
POWER_GROUPS = [
    ("SRAM (Liberty)", "macro"),
    ("flops", "flop"),
    ("clock tree buffers", "tree"),
    ("tree builder's dummy loads", "dummy load"),
    ("other logic", "logic"),
    ("hold cells", "hold"),
    ("port buffers", "port"),
    ("clock gates", "gate"),
    ("fill, decap and tap cells", "physical"),
]


def fail(text):
    raise SystemExit(f"handoff_figures: {text}")


def read_tsv(path):
    if not path.exists():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != len(header):
            fail(f"{path} line {number} not read: {line}")
        rows.append(dict(zip(header, words)))
    return rows


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def value(word):
    return math.inf if word in ("INF", "Inf", "inf") else float(word)


def pins(work):
    rows = read_tsv(work / "figures/pins.tsv")
    print("Pins (figures/pins.tsv): centre of each pin shape, um")
    grouped = {name: [] for name, _ in PORT_GROUPS}
    for row in rows:
        base, index = split_name(row["port"])
        for name, test in PORT_GROUPS:
            if test(base, index):
                grouped[name].append(row)
                break
        else:
            fail(f"port {row['port']} is in no pin group")
    for name, members in grouped.items():
        if not members:
            fail(f"pin group {name} is empty")
        sides = sorted({row["side"] for row in members})
        layers = sorted({row["layer"] for row in members})
        along = "y" if sides[0] in ("west", "east") else "x"
        positions = sorted(float(row[along]) for row in members)
        first = members[0]
        print(f"  {name:24s} {len(members):4d} pins, side {'/'.join(sides)}, layers {'/'.join(layers)}, "
              f"{along} = {positions[0]:.3f} to {positions[-1]:.3f}")
    # Named positions that the notes quote
    by_name = {row["port"]: row for row in rows}
    for port in ("west_llr[0]", "west_llr[1]", "west_llr[383]", "west_valid", "west_hold", "west_llr[384]",
                 "west_llr[767]", "east_data[0]", "east_flag[0]", "east_flag[11]", "east_valid", "east_data[120]",
                 "east_flag[23]", "clk", "rst_n", "scan_en", "scan_in[0]", "scan_out[15]", "ring_clk",
                 "ring_scan_out"):
        if port not in by_name:
            fail(f"port {port} is not in figures/pins.tsv")
        row = by_name[port]
        print(f"  {port:16s} {row['side']:5s} {row['layer']} x = {row['x']} y = {row['y']}")


def straps(work):
    rows = read_tsv(work / "figures/straps.tsv")
    print("Supply straps (figures/straps.tsv)")
    for net in ("VDD", "VSS"):
        for layer in ("M9", "M8"):
            shapes = [row for row in rows if row["net"] == net and row["layer"] == layer]
            if not shapes:
                fail(f"{net} has no {layer} strap")
            key = "left" if layer == "M9" else "bottom"
            # A strap may be written as several shapes; it is counted once.
            starts = sorted({float(row[key]) for row in shapes})
            widths = {round(float(row["right"]) - float(row["left"]), 3) if layer == "M9"
                      else round(float(row["top"]) - float(row["bottom"]), 3) for row in shapes}
            print(f"  {net} {layer}: {len(starts)} straps in {len(shapes)} shapes, {key} edges {starts[0]:.3f} to {starts[-1]:.3f} um, "
                  f"width {', '.join(f'{w:.3f}' for w in sorted(widths))} um")


def margin_table(path):
    means = {}
    ports = {}
    for row in read_tsv(path):
        if row["kind"] == "mean":
            means[row["name"]] = float(row["setup_rise"])
        elif row["kind"] == "port":
            ports[row["name"]] = [value(row[key]) for key in ("setup_rise", "setup_fall", "hold_rise", "hold_fall")]
        else:
            fail(f"{path}: row kind {row['kind']} not read")
    return means, ports


def views_means(path):
    means = {}
    if not path.exists():
        fail(f"{path} is missing")
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["mean"]:
            means[words[1]] = float(words[2])
    if set(means) != {"clk", "ring_clk"}:
        fail(f"{path} has no mean arrival of both clocks")
    return means


def clock_check(path, label):
    if not path.exists():
        fail(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        if re.match(rf"^{label} registers (\d+): latency (\S+) to (\S+) ps, mean (\S+)$", line):
            found["registers"] = line
        if re.match(rf"^{label} sinks (\d+): latency (\S+) to (\S+) ps, skew (\S+) ps", line):
            found["sinks"] = line
    for kind in ("registers", "sinks"):
        if kind not in found:
            fail(f"{path} has no line of the {kind}' latency")
    return f"{found['registers']}; {found['sinks']}"


def clocks_and_margins(work):
    tables = {corner: margin_table(work / f"figures/margins_{corner}.tsv") for corner in ("slow", "fast")}
    print("Mean clock arrival at the registers, ps from the clock pin")
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        driven = tables[corner][0]
        ideal = views_means(work / f"check_views/flat_{corner}_func.txt")
        for clock in ("clk", "ring_clk"):
            print(f"  {label} {clock:8s} with the BUFx2 driver {driven[clock]:6.1f} (figures/margins_{corner}.tsv), "
                  f"ideal edge {ideal[clock]:6.1f} (check_views/flat_{corner}_func.txt)")
        log = work / f"logs/asap7/reuss_fec/base/clock_skew_{corner}.log"
        print(f"  own clock check: {clock_check(log, label)}")
    print("Port margins in func: worst slack over each group, ps (setup / hold), "
          "constraints as sign-off reads them")
    for name, test in MARGIN_GROUPS:
        figures = []
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            ports = {port: values for port, values in tables[corner][1].items() if test(split_name(port)[0])}
            if not ports:
                fail(f"margin group {name} has no port")
            setup = min(min(values[0:2]) for values in ports.values())
            hold = min(min(values[2:4]) for values in ports.values())
            worst = min(ports, key=lambda port: min(ports[port][0:2]))
            hold_text = "none" if math.isinf(hold) else f"{hold:.1f}"
            figures.append(f"{label} {setup:.1f} / {hold_text} (setup worst at {worst})")
        print(f"  {name:46s} {'; '.join(figures)}")


def power(work, limits):
    # The database escapes brackets in names that the power listing writes plain.
    kinds = {}
    for row in read_tsv(work / "figures/kinds.tsv"):
        name = row["instance"].replace("\\[", "[").replace("\\]", "]")
        if name in kinds:
            fail(f"instance name {name} stands twice in figures/kinds.tsv")
        kind = row["kind"]
        if kind == "tree" and name.startswith("clkload"):
            kind = "dummy load"
        kinds[name] = kind
    rows = read_tsv(work / "signoff/power/instances.tsv")
    totals = {}
    counts = {}
    macros = {}
    for row in rows:
        instance = row["instance"]
        if instance not in kinds:
            fail(f"instance {instance} of the power listing is not in the database")
        kind = kinds[instance]
        totals[kind] = totals.get(kind, 0.0) + float(row["total_w"]) * 1e3
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "macro":
            macros[row["cell"]] = macros.get(row["cell"], 0) + 1
    missing = set(kinds) - {row["instance"] for row in rows}
    if missing:
        fail(f"{len(missing)} instances of the database are not in the power listing, such as {sorted(missing)[0]}")
    extra = 0.0
    for cell, count in macros.items():
        per_macro = limits.get("power", {}).get("macro_mw", {}).get(cell)
        if per_macro is None:
            fail(f"the limits give no power for macro {cell}")
        extra += per_macro * count
    print("Power at TT on the workload by group, mW (signoff/power/instances.tsv, figures/kinds.tsv)")
    listed = 0.0
    for name, kind in POWER_GROUPS:
        total = totals.pop(kind, 0.0)
        listed += total
        print(f"  {name:30s} {counts.get(kind, 0):7d} cells {total:7.2f}")
        if kind == "macro":
            print(f"  {'SRAM (added by the limits)':30s} {'':7s}       {extra:7.2f}")
    if totals:
        fail(f"power of kinds {sorted(totals)} is in no group")
    print(f"  {'total':30s} {'':7s}       {listed + extra:7.2f}")
    report = work / "signoff/report.json"
    if report.exists():
        import json
        figure = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if figure is None:
            fail(f"{report} has no power_mw")
        print(f"  sign-off's power_mw              {figure:7.2f} (signoff/report.json)")
    else:
        fail(f"{report} is missing")


def rails(work):
    print(f"Current and static IR drop by rail at TT (signoff/ir), at {SUPPLY_V} V")
    for net in ("VDD", "VSS"):
        path = work / f"signoff/ir/{net}.log"
        if not path.exists():
            fail(f"{path} is missing")
        text = path.read_text()
        found = {}
        for key, pattern in (("power", r"Total power\s*:\s*(\S+) W"), ("drop", r"Worstcase IR drop\s*:\s*(\S+) V"),
                             ("percent", r"Percentage drop\s*:\s*(\S+) %"), ("average", r"Average IR drop\s*:\s*(\S+) V")):
            match = re.search(pattern, text)
            if not match:
                fail(f"{path} has no {key} line")
            found[key] = float(match.group(1))
        print(f"  {net}: {found['power'] / SUPPLY_V * 1e3:.1f} mA ({found['power'] * 1e3:.1f} mW), worst drop "
              f"{found['drop'] * 1e3:.1f} mV ({found['percent']:.2f}%), average {found['average'] * 1e3:.1f} mV")


def chains(work):
    path = work / "checks/scan/run.log"
    if not path.exists():
        fail(f"{path} is missing")
    lengths = {}
    passed = False
    for line in path.read_text().splitlines():
        match = re.match(r"^SCAN chain (\d+): (\d+) flops$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif line.strip() == "SCAN PASS":
            passed = True
    if not passed or len(lengths) != 17:
        fail(f"{path} has no passing shift of 17 chains")
    long = [str(chain) for chain in range(16) if lengths[chain] == max(lengths[c] for c in range(16))]
    print(f"Scan chains (checks/scan/run.log): chains 0 to 15 of {min(lengths[c] for c in range(16))} to "
          f"{max(lengths[c] for c in range(16))} flops ({max(lengths[c] for c in range(16))} in chains "
          f"{', '.join(long)}), ring chain {lengths[16]}")


def views(work):
    path = work / "check_views/timing.txt"
    if not path.exists():
        fail(f"{path} is missing")
    print("Views against flat timing (check_views/timing.txt)")
    lines = path.read_text().splitlines()
    for line in lines:
        if " worst " in line or "rst_n" in line or line.startswith("FAIL") or line.startswith("timing:"):
            print(f"  {line}")
    if not any(line.startswith("timing:") for line in lines):
        fail(f"{path} has no closing line")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_figures.py WORK_HOME LIMITS_TOML")
    work = Path(sys.argv[1])
    limits = tomllib.loads(Path(sys.argv[2]).read_text())
    print(f"Figures of {work}")
    pins(work)
    straps(work)
    clocks_and_margins(work)
    power(work, limits)
    rails(work)
    chains(work)
    views(work)


if __name__ == "__main__":
    main()
