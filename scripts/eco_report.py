#!/usr/bin/env python3
"""Tables of a metal-only ECO for its run record.

Per output of the credit-counter patch: the spares used, their places and
their distance from the output's credit counter, the nets that the patch
made or rerouted, and the wire they hold in the base and after the ECO, by
layer. Then the spares left per group.
"""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import handoff  # noqa: E402

OUTPUT = re.compile(r"^u_rob(\d+)/u_packer/")
COUNTER = re.compile(r"^u_rob(\d+)/u_packer/credit\\?\[\d\\?\]")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class ReportError(Exception):
    pass


def read_def(path, wanted):
    """Units, placements of the credit flops, and {net: (pins, {layer: length um})} of the wanted nets."""
    units = None
    flops = collections.defaultdict(list)
    nets = {}
    section = None
    statement = ""
    with open(path, errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3].rstrip(";"))
            elif fields[:1] in (["COMPONENTS"], ["NETS"]):
                section = fields[0]
            elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text, statement = statement.strip(), ""
                if not text.startswith("- "):
                    continue
                name = text.split()[1]
                if section == "COMPONENTS":
                    counter = COUNTER.match(name)
                    place = handoff.PLACEMENT.search(text)
                    if counter and place:
                        flops[int(counter[1])].append((int(place[1]), int(place[2])))
                elif name.replace("\\", "") in wanted:
                    head, _, routing = text.partition(" + ")
                    pins = [(instance.replace("\\", ""), pin) for instance, pin in PIN.findall(head[2 + len(name):])]
                    nets[name.replace("\\", "")] = (pins, wire_lengths(routing))
    if units is None:
        raise ReportError(f"{path}: no UNITS")
    missing = wanted - set(nets)
    if missing:
        raise ReportError(f"{path}: {len(missing)} nets missing, first {sorted(missing)[0]}")
    centres = {output: (sum(x for x, _ in places) / len(places) / units, sum(y for _, y in places) / len(places) / units)
               for output, places in flops.items()}
    return units, centres, {name: (pins, {layer: length / units for layer, length in lengths.items()})
                            for name, (pins, lengths) in nets.items()}


def wire_lengths(routing):
    """{layer: length in DEF units} of a net's regular wiring."""
    lengths = collections.Counter()
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        tokens = segment.split()
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        for x, y in POINT.findall(segment):
            if previous is None:
                previous = (float(x), float(y))
                continue
            point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
            lengths[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return lengths


def report(base_def, eco_def, patch_nets):
    wanted = set(Path(patch_nets).read_text().split())
    if not wanted:
        raise ReportError(f"{patch_nets} names no net")
    spares = handoff.spare_cells(eco_def)
    used = {instance: spare for instance, spare in spares.items() if spare.used_by}
    _, centres, eco_nets = read_def(eco_def, wanted)
    made = {name for name in wanted if OUTPUT.match(name) and "/eco_" in name}
    _, _, base_nets = read_def(base_def, wanted - made)

    # each net goes to the output whose spare or counter it reaches
    output_of_spare = {}
    for instance, spare in used.items():
        match = OUTPUT.match(spare.used_by)
        if not match:
            raise ReportError(f"{instance} drives {spare.used_by}, not a packer's net")
        output_of_spare[instance] = int(match[1])
    output_of_group = {used[instance].group: output for instance, output in output_of_spare.items()}
    nets_of = collections.defaultdict(list)
    for name, (pins, _) in eco_nets.items():
        tie = re.match(r"^spare_(\d+)_low$", name)
        outputs = {output_of_group[int(tie[1])]} if tie and int(tie[1]) in output_of_group else set()
        outputs |= {output_of_spare[instance] for instance, _ in pins if instance in output_of_spare}
        if len(outputs) != 1:
            raise ReportError(f"net {name} reaches outputs {sorted(outputs)}")
        nets_of[outputs.pop()].append(name)

    lines = ["Spares used", "", f"{'output':<7}{'instance':<22}{'master':<22}{'x_um':>9}{'y_um':>9}{'from_counter_um':>17}  drives"]
    for instance, spare in sorted(used.items(), key=lambda item: (output_of_spare[item[0]], item[0])):
        output = output_of_spare[instance]
        centre = centres[output]
        lines.append(f"{output:<7}{instance:<22}{spare.master:<22}{spare.x:>9.3f}{spare.y:>9.3f}"
                     f"{math.dist(centre, (spare.x, spare.y)):>17.1f}  {spare.used_by}")

    layers = sorted({layer for _, lengths in eco_nets.values() for layer in lengths}
                    | {layer for _, lengths in base_nets.values() for layer in lengths}, key=lambda name: int(name[1:]))
    lines += ["", "Wire of the patched nets, um (base -> ECO)", "",
              f"{'output':<7}{'spares':>7}{'new':>5}{'rerouted':>9}" + "".join(f"{layer:>16}" for layer in layers)
              + f"{'total':>18}"]
    totals = [collections.Counter(), collections.Counter()]
    for output in sorted(nets_of):
        before, after = collections.Counter(), collections.Counter()
        for name in nets_of[output]:
            after.update(eco_nets[name][1])
            if name in base_nets:
                before.update(base_nets[name][1])
        totals[0].update(before)
        totals[1].update(after)
        count = sum(1 for value in output_of_spare.values() if value == output)
        new = sum(1 for name in nets_of[output] if name in made)
        lines.append(f"{output:<7}{count:>7}{new:>5}{len(nets_of[output]) - new:>9}"
                     + "".join(f"{before[layer]:>7.1f} ->{after[layer]:>6.1f}" for layer in layers)
                     + f"{sum(before.values()):>8.1f} ->{sum(after.values()):>7.1f}")
    lines.append(f"{'all':<7}{len(used):>7}{len(made):>5}{len(wanted) - len(made):>9}"
                 + "".join(f"{totals[0][layer]:>7.1f} ->{totals[1][layer]:>6.1f}" for layer in layers)
                 + f"{sum(totals[0].values()):>8.1f} ->{sum(totals[1].values()):>7.1f}")

    lines += ["", "Spares left per group (free of each cell)", ""]
    groups = collections.defaultdict(collections.Counter)
    for spare in spares.values():
        if not spare.used_by:
            groups[spare.group][spare.master.split("_")[0]] += 1
    kinds = sorted({kind for counts in groups.values() for kind in counts})
    lines.append(f"{'group':<7}" + "".join(f"{kind:>11}" for kind in kinds) + "  used")
    for group in sorted({spare.group for spare in spares.values()}):
        taken = sorted(instance.split("_", 2)[2] for instance, spare in used.items() if spare.group == group)
        lines.append(f"{group:<7}" + "".join(f"{groups[group][kind]:>11}" for kind in kinds) + "  " + " ".join(taken))
    lines.append(f"{len(spares) - len(used)} of {len(spares)} spare cells free, {len(used)} used")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="the patch stage's list of nets routed again")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        text = report(args.base, args.eco, args.nets)
    except (OSError, ReportError, handoff.HandoffError) as error:
        print(f"eco-report: {error}")
        return 1
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
