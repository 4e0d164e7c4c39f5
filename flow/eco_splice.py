"""Wiring of the changed nets spliced into the patched DEF, and the ECO's DEF compared with the base's."""

import argparse
import re
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_def(path):
    """Lines of a DEF, with the start and end line of each section and of each net in NETS."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    sections = {}
    nets = {}
    current = None
    net_name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if current is None and len(words) >= 2 and words[-1] == ";" and words[0].isupper() and words[1].isdigit():
            current = words[0]
            sections[current] = [number, None]
            continue
        if current is not None and words[0] == "END" and len(words) == 2 and words[1] == current:
            sections[current][1] = number
            current = None
            continue
        if current == "NETS":
            if net_name is None:
                if words[0] != "-":
                    sys.exit(f"{path}:{number + 1}: no net starts here")
                net_name = words[1]
                start = number
            if line.rstrip().endswith(";"):
                if net_name in nets:
                    sys.exit(f"{path}: net {net_name} appears twice")
                nets[net_name] = (start, number + 1)
                net_name = None
    if "NETS" not in sections or sections["NETS"][1] is None:
        sys.exit(f"{path}: no complete NETS section")
    return lines, sections, nets


def connections(block):
    """A net's words up to its wiring, without the closing semicolon."""
    words = " ".join(block).split()
    for index in range(len(words) - 1):
        if words[index] == "+" and words[index + 1] in ROUTING_KEYWORDS:
            return words[:index]
    return [word for word in words if word != ";"]


def is_routed(block):
    return len(connections(block)) < len([word for word in " ".join(block).split() if word != ";"])


def read_names(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip()]


def section_lines(lines, sections, name):
    start, end = sections[name]
    return lines[start:end + 1]


def outside_sections(lines, sections):
    inside = [False] * len(lines)
    for start, end in sections.values():
        inside[start:end + 1] = [True] * (end + 1 - start)
    return [line for line, flag in zip(lines, inside) if not flag]


def splice(arguments):
    patched_lines, patched_sections, patched_nets = read_def(arguments.patched)
    routed_lines, routed_sections, routed_nets = read_def(arguments.routed)
    changed = read_names(arguments.changed)

    # The scratch design writes the held nets as special nets, so only its
    # vias must match, since the changed nets may use them.
    if "VIAS" in patched_sections or "VIAS" in routed_sections:
        if "VIAS" not in patched_sections or "VIAS" not in routed_sections or \
                section_lines(patched_lines, patched_sections, "VIAS") != section_lines(routed_lines, routed_sections, "VIAS"):
            sys.exit("eco splice: the routed DEF defines other vias than the patched DEF")

    replacements = {}
    for name in changed:
        if name not in patched_nets:
            if name in routed_nets:
                sys.exit(f"eco splice: net {name} is in the routed DEF but not in the patched DEF")
            continue
        if name not in routed_nets:
            sys.exit(f"eco splice: changed net {name} is missing from the routed DEF")
        start, end = patched_nets[name]
        old_block = patched_lines[start:end]
        if is_routed(old_block):
            sys.exit(f"eco splice: changed net {name} still has wiring in the patched DEF")
        start, end = routed_nets[name]
        new_block = routed_lines[start:end]
        if connections(new_block) != connections(old_block):
            sys.exit(f"eco splice: net {name} has other connections in the routed DEF than in the patched DEF")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], new_block)

    output = []
    number = 0
    while number < len(patched_lines):
        if number in replacements:
            end, block = replacements[number]
            output.extend(block)
            number = end
        else:
            output.append(patched_lines[number])
            number += 1
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(output))
    print(f"eco splice: wiring of {len(replacements)} of {len(changed)} changed nets put into {arguments.output}")
    return 0


def via_cut_layers(lines, sections):
    """Cut layer of each via that the DEF defines, from its LAYERS or its rectangles."""
    cuts = {}
    if "VIAS" not in sections:
        return cuts
    start, end = sections["VIAS"]
    text = " ".join(lines[start + 1:end])
    for definition in text.split(";"):
        words = definition.split()
        if len(words) < 2 or words[0] != "-":
            continue
        match = re.search(r"\+ LAYERS \S+ (\S+) \S+", definition)
        if match:
            cuts[words[1]] = match.group(1)
        else:
            layers = re.findall(r"\+ RECT (V\d)", definition)
            if layers:
                cuts[words[1]] = layers[0]
    return cuts


def wiring_layers(block, cuts):
    """Metal and cut layers that a net's wiring uses."""
    layers = set()
    words = " ".join(block).split()
    for index, word in enumerate(words):
        if word in ROUTING_KEYWORDS | {"NEW"} and index + 1 < len(words):
            layers.add(words[index + 1])
        elif word.startswith("VIA") or word in cuts:
            match = re.fullmatch(r"VIA(\d)\d", word)
            if word in cuts:
                layers.add(cuts[word])
            elif match:
                layers.add(f"V{match.group(1)}")
    return layers


def compare(arguments):
    base_lines, base_sections, base_nets = read_def(arguments.base)
    result_lines, result_sections, result_nets = read_def(arguments.result)
    changed = set(read_names(arguments.changed))
    failures = []

    # Everything outside NETS must be the same, line for line
    if sorted(base_sections) != sorted(result_sections):
        failures.append(f"sections {sorted(base_sections)} in the base, {sorted(result_sections)} in the result")
    if outside_sections(base_lines, base_sections) != outside_sections(result_lines, result_sections):
        failures.append("the header or the lines between sections differ")
    for name in base_sections:
        if name == "NETS" or name not in result_sections:
            continue
        if section_lines(base_lines, base_sections, name) != section_lines(result_lines, result_sections, name):
            failures.append(f"section {name} differs")

    # Nets: only the changed ones may differ, appear or go
    cuts = via_cut_layers(base_lines, base_sections)
    cuts.update(via_cut_layers(result_lines, result_sections))
    differing = []
    layers = set()
    for name in sorted(set(base_nets) | set(result_nets)):
        base_block = base_lines[slice(*base_nets[name])] if name in base_nets else None
        result_block = result_lines[slice(*result_nets[name])] if name in result_nets else None
        if base_block == result_block:
            continue
        differing.append(name)
        if name not in changed:
            failures.append(f"net {name} differs from the base but is not a changed net")
        for block in (base_block, result_block):
            if block is not None:
                layers |= wiring_layers(block, cuts)
    unchanged_changed = sorted(changed - set(differing))

    routed_statements = sum(1 for name in differing if name in result_nets
                            and is_routed(result_lines[slice(*result_nets[name])]))
    print(f"eco compare: {len(base_nets)} nets in the base, {len(result_nets)} in the result, "
          f"{len(differing)} differ ({routed_statements} of them routed in the result), "
          f"{len(changed)} changed nets listed")
    if unchanged_changed:
        print(f"eco compare: changed nets with the base's own text: {' '.join(unchanged_changed)}")
    order = {name: index for index, name in enumerate(
        f"{kind}{level}" for level in range(10) for kind in ("M", "V"))}
    print("eco compare: layers of the differing nets' wiring, before and after: "
          + " ".join(sorted(layers, key=lambda layer: order.get(layer, 99))))
    for failure in failures[:20]:
        print(f"FAIL eco compare: {failure}")
    if len(failures) > 20:
        print(f"FAIL eco compare: {len(failures) - 20} more")
    if failures:
        return 1
    print("eco compare: every other net and section is identical to the base")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice", help="put the routed DEF's changed nets into the patched DEF")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("changed", help="list of changed nets, one a line")
    splice_parser.add_argument("output")
    compare_parser = commands.add_parser("compare", help="fail unless only changed nets differ from the base")
    compare_parser.add_argument("base")
    compare_parser.add_argument("result")
    compare_parser.add_argument("changed", help="list of changed nets, one a line")
    arguments = parser.parse_args()
    return splice(arguments) if arguments.command == "splice" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
