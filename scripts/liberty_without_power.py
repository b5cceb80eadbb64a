#!/usr/bin/env python3
import re
import sys

# Sign-off adds each macro's own power, so the copy must carry none.
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def groups(text, name):
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % name, text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    yield match.start(), end + 1
                    break
        else:
            raise SystemExit("unbalanced braces after %s at offset %d" % (name, match.start()))


def strip(text):
    spans = []
    for name in POWER_GROUPS:
        spans.extend(groups(text, name))
    spans.sort()
    kept = []
    last = 0
    for start, end in spans:
        if start < last:
            continue
        kept.append(text[last:start].rstrip(" \t"))
        last = end
    kept.append(text[last:])
    result = "".join(kept)
    for name in POWER_ATTRIBUTES:
        result = re.sub(r"^[ \t]*%s\s*:[^;]*;[ \t]*\n" % name, "", result, flags=re.M)
    return re.sub(r"\n([ \t]*\n)+", "\n", result)


def timing_texts(text):
    return [text[start:end] for start, end in groups(text, "timing")]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: liberty_without_power.py INPUT.lib OUTPUT.lib")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    if not re.search(r"\bcell\s*\(", text):
        raise SystemExit("%s: no cell group" % source)
    before = timing_texts(text)
    if not before:
        raise SystemExit("%s: no timing group" % source)

    copy = strip(text)

    left = [name for name in POWER_GROUPS + POWER_ATTRIBUTES if re.search(r"\b%s\b" % name, copy)]
    if left:
        raise SystemExit("%s: power data left in the copy: %s" % (source, ", ".join(left)))
    if timing_texts(copy) != before:
        raise SystemExit("%s: timing groups differ after the copy" % source)
    if copy.count("{") != copy.count("}"):
        raise SystemExit("%s: unbalanced braces in the copy" % source)

    with open(target, "w") as handle:
        handle.write(copy)
    print("%s: %d timing groups kept, power removed" % (target, len(before)))


if __name__ == "__main__":
    main()
