#!/usr/bin/env python3
"""Bad copies of a DEF for the spare check's self-test."""

import argparse
import re
import sys
from pathlib import Path


def drop_pin(text, instance, pin):
    edited, count = re.subn(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)", "", text)
    if count == 0:
        raise SystemExit(f"ERROR: no pin {instance}/{pin} on a net")
    return edited


def drop_components(text, pattern):
    names = re.findall(rf"^\s*-\s+({pattern})\s+\S+\s.*?;\s*$", text, re.M)
    if not names:
        raise SystemExit(f"ERROR: no component matches {pattern}")
    text = re.sub(rf"^\s*-\s+(?:{pattern})\s+\S+\s.*?;\s*\n", "", text, flags=re.M)
    for name in names:
        text = re.sub(rf"\(\s*{re.escape(name)}\s+\S+\s*\)", "", text)
    print(f"removed {len(names)} components")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("edit", choices=["cut-input", "dead-tie", "load-output", "remove-kind", "remove-clusters"])
    parser.add_argument("target", help="cluster, or a pattern of clusters for remove-clusters")
    parser.add_argument("--kind", default="ao22")
    arguments = parser.parse_args()
    text = Path(arguments.def_file).read_text()
    cluster = arguments.target

    if arguments.edit == "cut-input":
        text = drop_pin(text, f"spare_{cluster}_nand2_0", "A")
    elif arguments.edit == "dead-tie":
        text = drop_pin(text, f"spare_{cluster}_tielo_0", "L")
    elif arguments.edit == "load-output":
        # Hang the inverter's output on the data net of a picker register
        match = re.search(r"^(\s*-\s+\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*?\s*\(\s*u_picker\.\S+\s+D\s*\))", text, re.M)
        if not match:
            raise SystemExit("ERROR: no net reaches the D pin of a picker register")
        text = text[:match.end(1)] + f" ( spare_{cluster}_inv_0 Y )" + text[match.end(1):]
    elif arguments.edit == "remove-kind":
        text = drop_components(text, re.escape(f"spare_{cluster}_{arguments.kind}_0"))
    else:
        text = drop_components(text, rf"spare_(?:{cluster})_[a-z0-9]+_\d+")
    Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
