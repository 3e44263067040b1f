# ==============================================================================
# eco_splice.py: routed nets of an ECO into the edited DEF
# ==============================================================================
#
# python3 scripts/eco_splice.py splice EDITED.def SCRATCH.def NETS.txt OUT.def
# python3 scripts/eco_splice.py verify EDITED.def OUT.def NETS.txt

import os
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES")


def fail(message):
    sys.exit(f"eco_splice FAIL: {message}")


# ------------------------------------------------------------------------------
# DEF sections
# ------------------------------------------------------------------------------

def read_def(path):
    """Text up to the NETS line, the net entries by name, and the rest."""
    with open(path, newline="") as handle:
        lines = handle.readlines()
    starts = [i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)]
    ends = [i for i, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single NETS section")
    head = "".join(lines[:starts[0] + 1])
    tail = "".join(lines[ends[0]:])
    entries = {}
    name = None
    for number, line in enumerate(lines[starts[0] + 1:ends[0]], starts[0] + 2):
        if name is None:
            match = ENTRY.match(line)
            if not match:
                fail(f"{path} line {number} is no net entry: {line.strip()[:60]}")
            name = match.group(1)
            if name in entries:
                fail(f"{path} has net {name} twice")
            entries[name] = line
        else:
            entries[name] += line
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        fail(f"{path} ends its NETS section inside net {name}")
    return head, entries, tail


def section(text, keyword):
    match = re.search(rf"^{keyword} \d+ ;\n.*?^END {keyword}\n", text, re.M | re.S)
    return match.group(0) if match else ""


def connections(entry):
    """An entry's connections, without its wire or closing semicolon."""
    text = entry.rstrip()
    if not text.endswith(" ;"):
        fail(f"entry does not end in ' ;': {text[:60]}")
    if "\n      + ROUTED" in text:
        return text[:text.index("\n      + ROUTED")]
    return text[:-2]


def plain(entry, edited_entry):
    """A routed entry without the spacing rule that the route gave it.

    The rule only widens the spacing that the router keeps, so its wires
    have the default width, and dropping the rule and its tapers leaves the
    same metal."""
    marker = "\n      + ROUTED"
    head, wire = (entry.split(marker, 1) + [None])[:2]
    rule = re.search(r" \+ NONDEFAULTRULE \S+", head)
    if rule is None or "+ NONDEFAULTRULE" in edited_entry:
        return entry
    head = head.replace(rule.group(0), "", 1)
    if wire is None:
        return head
    return head + marker + wire.replace(" TAPER ", " ")


def pin_count(entry):
    return len(re.findall(r"\( \S+ \S+ \)", entry))


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


# ------------------------------------------------------------------------------
# Check of a spliced DEF against the edited one
# ------------------------------------------------------------------------------

def verify(edited_path, out_path, routed):
    edited_head, edited, edited_tail = read_def(edited_path)
    out_head, out, out_tail = read_def(out_path)
    with open(edited_path, newline="") as handle:
        edited_text = handle.read()
    with open(out_path, newline="") as handle:
        out_text = handle.read()
    for keyword in SECTIONS:
        if section(out_text, keyword) != section(edited_text, keyword):
            fail(f"{keyword} differs from the edited DEF")
    if out_head != edited_head or out_tail != edited_tail:
        fail("text outside the NETS section differs from the edited DEF")
    if list(out) != list(edited):
        fail("the NETS section does not list the edited DEF's nets in its order")
    changed = [name for name in out if name not in routed and out[name] != edited[name]]
    if changed:
        fail(f"{len(changed)} nets that were not routed differ from the edited DEF, such as {changed[:5]}")
    for name in routed:
        if name not in out:
            fail(f"routed net {name} is missing")
        if pin_count(edited[name]) < 2:
            continue
        before = connections(edited[name])
        if not out[name].startswith(before + "\n") or "+ ROUTED" not in out[name][len(before):]:
            fail(f"routed net {name} has no wire, or its connections changed")
    held = len(out) - len(routed)
    print(f"eco_splice: {held} of {len(out)} nets byte-identical to the edited DEF, {len(routed)} routed")
    print(f"eco_splice: {', '.join(SECTIONS)} and all text outside NETS identical")


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def splice(edited_path, scratch_path, routed, out_path):
    edited_head, edited, edited_tail = read_def(edited_path)
    scratch_head, scratch, _ = read_def(scratch_path)

    # The router uses only the library's vias, so the routed wires name only
    # definitions that the edited DEF already holds.
    for keyword in ("VIAS", "NONDEFAULTRULES"):
        if section(edited_head, keyword) != section(scratch_head, keyword):
            fail(f"the route changed the {keyword} section, which is not spliced")

    # Held nets were made special, so their entries in the route's NETS
    # section list connections alone, and any wire there is one that the
    # router added.
    wired = sorted(name for name in set(scratch) - set(routed) if "+ ROUTED" in scratch[name])
    if wired:
        fail(f"the router wired {len(wired)} held nets, such as {wired[:5]}")

    # A net left with one pin needs no wire and keeps its entry.
    spliced = dict(edited)
    for name in routed:
        if name not in edited or name not in scratch:
            fail(f"net {name} is missing from the edited or the routed DEF")
        if pin_count(edited[name]) < 2:
            continue
        before = connections(edited[name])
        after = plain(scratch[name], edited[name])
        if not after.startswith(before + "\n") or not after[len(before) + 1:].lstrip().startswith("+ ROUTED"):
            fail(f"net {name} has no wire, or its connections differ from the edited DEF")
        spliced[name] = after

    partial = out_path + ".partial"
    with open(partial, "w", newline="") as handle:
        handle.write(edited_head)
        handle.writelines(spliced[name] for name in edited)
        handle.write(edited_tail)
    verify(edited_path, partial, routed)
    os.replace(partial, out_path)


if len(sys.argv) == 6 and sys.argv[1] == "splice":
    if os.path.exists(sys.argv[5]):
        os.remove(sys.argv[5])
    splice(sys.argv[2], sys.argv[3], read_list(sys.argv[4]), sys.argv[5])
elif len(sys.argv) == 5 and sys.argv[1] == "verify":
    verify(sys.argv[2], sys.argv[3], read_list(sys.argv[4]))
else:
    sys.exit("usage: eco_splice.py splice EDITED SCRATCH NETS OUT | verify EDITED OUT NETS")
