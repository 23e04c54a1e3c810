#!/usr/bin/env python3
# Block name in the text views
import argparse
import os
import re
import sys


def view_patterns(old):
    name = re.escape(old)
    return {
        ".v": [(rf"^(module\s+){name}(\s*\()", 1)],
        ".lef": [(rf"^(MACRO\s+){name}(\s*)$", 1), (rf"^(\s*FOREIGN\s+){name}(\s)", 1), (rf"^(END\s+){name}(\s*)$", 1)],
        ".lib": [(rf'^(\s*cell\s*\(\s*"?){name}("?\s*\))', 1)],
        ".spef": [(rf'^(\*DESIGN\s+"?){name}("?\s*)$', 1)],
        ".sdc": [(rf"^(current_design\s+){name}(\s*)$", 1)],
    }


def rename_lines(lines, patterns, old, new):
    """Rename the lines that name the block, and count them by pattern"""
    counts = [0] * len(patterns)
    already = [0] * len(patterns)
    out = []
    for line in lines:
        for index, (pattern, _) in enumerate(patterns):
            match = re.match(pattern, line)
            if match:
                line = line[: match.end(1)] + new + line[match.start(2):]
                counts[index] += 1
                break
            if new != old and re.match(pattern.replace(re.escape(old), re.escape(new)), line):
                already[index] += 1
                break
        out.append(line)
    return out, counts, already


def rename_file(path, patterns, old, new, head_lines):
    """Write a renamed copy of one view beside it. Only the first head_lines
    lines are searched when head_lines is set, and the rest is copied as it is."""
    temporary = path + ".rename"
    if old == new:
        with open(path, newline="") as source:
            lines = [source.readline() for _ in range(head_lines)] if head_lines else source.readlines()
        _, counts, already = rename_lines(lines, patterns, old, new)
        problems = [f"{count} lines of /{pattern}/, wanted {wanted}"
                    for (pattern, wanted), count in zip(patterns, counts) if count != wanted]
        return problems, 0, None
    with open(path, newline="") as source, open(temporary, "w", newline="") as target:
        if head_lines:
            head = [source.readline() for _ in range(head_lines)]
            head, counts, already = rename_lines(head, patterns, old, new)
            target.writelines(head)
            while True:
                block = source.read(1 << 24)
                if not block:
                    break
                target.write(block)
        else:
            lines, counts, already = rename_lines(source.readlines(), patterns, old, new)
            target.writelines(lines)
    problems = []
    for (pattern, wanted), count, done in zip(patterns, counts, already):
        if count + done != wanted:
            problems.append(f"{count + done} lines of /{pattern}/, wanted {wanted}")
    return problems, sum(counts), temporary


def main():
    parser = argparse.ArgumentParser(description="Name the block in the text views of a hand-off set")
    parser.add_argument("handoff", help="hand-off folder")
    parser.add_argument("--level", required=True, help="file name stem of the set (sign-off level)")
    parser.add_argument("--name", required=True, help="block name that the views get")
    parser.add_argument("--design", default="trieste_mps", help="block name as the views are written")
    args = parser.parse_args()

    # Find the views of the set
    patterns = view_patterns(args.design)
    suffixes = [".v", ".lef", "_slow.lib", "_fast.lib", "_shift_slow.lib", "_shift_fast.lib",
                "_slow.spef", "_fast.spef", "_func.sdc", "_shift.sdc"]
    failed = 0
    written = []
    for suffix in suffixes:
        path = os.path.join(args.handoff, args.level + suffix)
        kind = "." + suffix.rsplit(".", 1)[1]
        if not os.path.isfile(path):
            print(f"ERROR: no view {path}")
            failed += 1
            continue

        # Rename, reading the SPEF's header only
        head_lines = 50 if kind == ".spef" else 0
        problems, renamed, temporary = rename_file(path, patterns[kind], args.design, args.name, head_lines)
        if temporary:
            written.append((temporary, path))
        if problems:
            for problem in problems:
                print(f"ERROR: {os.path.basename(path)}: {problem}")
            failed += 1
        elif renamed:
            print(f"renamed {os.path.basename(path)}: {renamed} lines to {args.name}")
        else:
            print(f"kept    {os.path.basename(path)}: named {args.name}")

    # Replace the views only when every one of them passed, so that a
    # refused set is left as it was written
    for temporary, path in written:
        if failed:
            os.remove(temporary)
        else:
            os.replace(temporary, path)
    print(f"views named {args.name}: {len(suffixes) - failed} passed, {failed} failed"
          + (", no view changed" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
