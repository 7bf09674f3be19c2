#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import shutil
import sys

# Layers above M7. V9 and Pad join only M9, so they go with it.
REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
LAYER_WORD = re.compile(r"\b(" + "|".join(REMOVED_LAYERS) + r")\b")

MACROS = ["fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28", "fakeram7_64x21"]
CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]


def fail(message):
    print(f"setup_kit: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines(keepends=True)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


# TECHNOLOGY LEF

def lef_blocks(lines):
    """Top-level statements without a closing semicolon open a block that
    runs to the matching END line. Yields (first, last, kind, name)."""
    index = 0
    while index < len(lines):
        text = lines[index].split("#", 1)[0].strip()
        words = text.split()
        if not words or text.endswith(";") or words[0] == "END":
            index += 1
            continue
        kind = words[0]
        name = words[1] if len(words) > 1 else kind
        last = index + 1
        while last < len(lines):
            closing = lines[last].split("#", 1)[0].split()
            if closing[:2] == ["END", name]:
                break
            last += 1
        if last == len(lines):
            fail(f"no END {name} for the block at line {index + 1}")
        yield index, last, kind, name
        index = last + 1


def strip_lef(lines):
    keep = [True] * len(lines)
    removed = []
    for first, last, kind, name in lef_blocks(lines):
        body = lines[first:last + 1]
        if kind == "LAYER":
            drop = name in REMOVED_LAYERS
        elif kind in ("VIA", "VIARULE"):
            used = {line.split()[1] for line in body[1:] if line.split()[:1] == ["LAYER"]}
            drop = bool(used & set(REMOVED_LAYERS))
        else:
            drop = False
        if drop:
            removed.append((kind, name, first + 1, last + 1))
            for index in range(first, last + 1):
                keep[index] = False
    return [line for line, kept in zip(lines, keep) if kept], removed


def check_lef(original, stripped, removed):
    spans = [(first, last) for _, _, first, last in removed]
    rebuilt = list(stripped)
    for first, last in sorted(spans):
        rebuilt[first - 1:first - 1] = original[first - 1:last]
    if rebuilt != original:
        fail("technology LEF is not the original less the removed blocks")
    for tag, old_first, old_last, _, _ in difflib.SequenceMatcher(
            None, original, stripped, autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        if tag != "delete":
            fail(f"technology LEF changed beyond removal at line {old_first + 1}")
        for number in range(old_first + 1, old_last + 1):
            inside = any(first <= number <= last for first, last in spans)
            if not inside and original[number - 1].strip():
                fail(f"line {number} was removed outside a removed block")
    for number, line in enumerate(stripped, 1):
        if LAYER_WORD.search(line.split("#", 1)[0]):
            fail(f"seven-layer LEF still names a removed layer at line {number}: {line.strip()}")


# RC SETTINGS

def strip_rc(lines):
    kept = []
    removed = []
    for line in lines:
        match = re.search(r"-(?:layer|via)\s+(\S+)", line)
        if match and match.group(1) in REMOVED_LAYERS:
            removed.append(line.strip())
        else:
            kept.append(line)
    return kept, removed


# KLAYOUT TECHNOLOGY

def rewrite_lyt(lines, out_dir, lef_files):
    result = []
    replaced = 0
    for line in lines:
        if "<lef-files>" in line:
            indent = line[:len(line) - len(line.lstrip())]
            if replaced == 0:
                result.extend(f"{indent}<lef-files>{path}</lef-files>\n" for path in lef_files)
            replaced += 1
        elif "<base-path>" in line:
            indent = line[:len(line) - len(line.lstrip())]
            result.append(f"{indent}<base-path>{out_dir}/</base-path>\n")
        else:
            result.append(line)
    if replaced != 1:
        fail(f"expected one <lef-files> entry in the .lyt, found {replaced}")
    return result


def check_lyt(original, rewritten):
    for tag, old_first, old_last, new_first, new_last in difflib.SequenceMatcher(
            None, original, rewritten, autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        for line in original[old_first:old_last] + rewritten[new_first:new_last]:
            if "<lef-files>" not in line and "<base-path>" not in line:
                fail(f"KLayout technology changed beyond its paths: {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description="Write the seven-layer ASAP7 kit.")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    out_dir = os.path.realpath(args.out)
    os.makedirs(out_dir, exist_ok=True)

    tech_in = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    tech_out = os.path.join(out_dir, "asap7_tech_7m.lef")
    original = read_lines(tech_in)
    stripped, removed = strip_lef(original)
    check_lef(original, stripped, removed)
    removed_layers = sorted({name for kind, name, _, _ in removed if kind == "LAYER"})
    if removed_layers != sorted(REMOVED_LAYERS):
        fail(f"removed layers {removed_layers}, expected {sorted(REMOVED_LAYERS)}")
    write_lines(tech_out, stripped)
    print(f"{tech_out}: {len(original) - len(stripped)} of {len(original)} lines removed")
    for kind, name, first, last in removed:
        print(f"  removed {kind} {name} (lines {first} to {last})")

    rc_in = os.path.join(platform, "setRC.tcl")
    rc_out = os.path.join(out_dir, "setRC.tcl")
    rc_kept, rc_removed = strip_rc(read_lines(rc_in))
    if any(LAYER_WORD.search(re.sub(r"#.*", "", line)) for line in rc_kept):
        fail("RC settings still name a removed layer")
    write_lines(rc_out, rc_kept)
    print(f"{rc_out}: {len(rc_removed)} lines removed")
    for line in rc_removed:
        print(f"  removed {line}")

    lef_dir = os.path.join(platform, "lef")
    lef_files = [tech_out]
    lef_files += [os.path.join(lef_dir, name) for name in CELL_LEFS]
    lef_files += [os.path.join(lef_dir, f"{name}.lef") for name in MACROS]
    for path in lef_files:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
    lyt_in = os.path.join(platform, "KLayout", "asap7.lyt")
    lyt_out = os.path.join(out_dir, "asap7_7m.lyt")
    lyt_original = read_lines(lyt_in)
    lyt_lines = rewrite_lyt(lyt_original, out_dir, lef_files)
    check_lyt(lyt_original, lyt_lines)
    write_lines(lyt_out, lyt_lines)
    shutil.copyfile(os.path.join(platform, "KLayout", "asap7.lyp"), os.path.join(out_dir, "asap7.lyp"))
    print(f"{lyt_out}: LEF paths point at {tech_out} and {len(lef_files) - 1} cell and macro LEFs")


if __name__ == "__main__":
    main()
