#!/usr/bin/env python3
"""Read one entry of the grade table in constraints/kamet_ntl_grade.sdc.

Usage: grade_table.py GRADE KEY   prints the entry (a list as words)
       grade_table.py --grades    prints the grades

The table is a Tcl dict of dicts between "set kamet_grades {" and the
matching brace. It fails on an unknown grade or key, and on text that it
cannot parse, rather than printing nothing.
"""
import os
import sys

TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "kamet_ntl_grade.sdc")


def words(text):
    """Split Tcl list text into its words, keeping braced words whole."""
    out = []
    k = 0
    while k < len(text):
        if text[k].isspace():
            k += 1
            continue
        if text[k] == "{":
            depth = 1
            j = k + 1
            while j < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                raise ValueError("unbalanced brace")
            out.append(text[k + 1:j - 1])
            k = j
        else:
            j = k
            while j < len(text) and not text[j].isspace():
                if text[j] in "{}":
                    raise ValueError("brace inside a word")
                j += 1
            out.append(text[k:j])
            k = j
    return out


def table(path=TABLE):
    text = open(path).read()
    start = text.index("set kamet_grades {") + len("set kamet_grades ")
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = "\n".join(line.split("#")[0] for line in text[start + 1:end].splitlines())
    entries = words(body)
    if len(entries) % 2:
        raise ValueError("odd number of words in the grade table")
    grades = {}
    for name, entry in zip(entries[0::2], entries[1::2]):
        pairs = words(entry)
        if len(pairs) % 2:
            raise ValueError(f"grade {name}: odd number of words")
        grades[name] = dict(zip(pairs[0::2], pairs[1::2]))
    return grades


def main(argv):
    try:
        grades = table()
    except (OSError, ValueError) as error:
        sys.exit(f"grade_table: cannot read {TABLE}: {error}")
    if argv == ["--grades"]:
        print(" ".join(grades))
        return
    if len(argv) != 2:
        sys.exit(__doc__)
    grade, key = argv
    if grade not in grades:
        sys.exit(f"grade_table: no grade {grade}")
    if key not in grades[grade]:
        sys.exit(f"grade_table: grade {grade} has no entry {key}")
    print(" ".join(words(grades[grade][key])) if grades[grade][key].strip() else "")


if __name__ == "__main__":
    main(sys.argv[1:])
