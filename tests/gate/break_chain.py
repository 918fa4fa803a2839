#!/usr/bin/env python3
# Scan chain faults for a netlist copy

import argparse
import re


def si_span(text, instance):
    header = re.search(r"\s" + re.escape(instance) + r"\s*\(", text)
    if not header:
        raise SystemExit(f"no instance {instance}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end())
    end = text.find(";", header.end())
    if not pin or pin.start() > end:
        raise SystemExit(f"{instance} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--cut", metavar="FLOP", help="tie the SI pin of FLOP low")
    parser.add_argument("--swap", nargs=2, metavar=("FIRST", "SECOND"), help="exchange the SI nets of two flops")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Cut one link
    if arguments.cut:
        start, end = si_span(text, arguments.cut)
        print(f"cut: {arguments.cut}.SI was {text[start:end]}, now 1'b0")
        text = text[:start] + "1'b0" + text[end:]

    # Swap two links, the later span first so that the earlier offsets hold
    if arguments.swap:
        spans = sorted(si_span(text, name) for name in arguments.swap)
        (first_start, first_end), (second_start, second_end) = spans
        first = text[first_start:first_end]
        second = text[second_start:second_end]
        print(f"swap: SI nets {first} and {second}")
        text = text[:second_start] + first + text[second_end:]
        text = text[:first_start] + second + text[first_end:]

    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
