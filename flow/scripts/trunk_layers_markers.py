"""Sorts the design-rule markers that name spliced trunk nets after a pass of
the trunk layer stage (12_trunk_layers).

A marker beside another trunk net puts that net on the list to route again
with the spliced ones in the next pass. A marker on a spliced net alone, or
between spliced nets, sends back to its old routing the net routed in the
later round (both, if one round routed them). A marker beside a signal net
leaves it to the neighbour step. Prints one line: the counts of each kind.

Usage: trunk_layers_markers.py CHECK_REPORT SPLICED PLAN TRUNK KEPT EXTRA
(KEPT and EXTRA are lists that this appends to)."""

import re
import sys


def names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    report, spliced_path, plan_path, trunk_path, kept_path, extra_path = sys.argv[1:]
    spliced = set(names(spliced_path))
    trunk = set(names(trunk_path))
    kept = set(names(kept_path)) if __import__("os").path.exists(kept_path) else set()
    extra = set(names(extra_path)) if __import__("os").path.exists(extra_path) else set()
    rounds = {}
    for line in names(plan_path):
        name, definition = line.rsplit(" ", 1)
        match = re.search(r"round_(\d+)\.def$", definition)
        if not match:
            sys.exit(f"trunk layers: unreadable plan line: {line}")
        rounds[name] = int(match.group(1))
    with open(report) as handle:
        text = handle.read()
    entries = text.split("violation type:")[1:]
    new_extra, new_kept, signal = set(), set(), 0
    for entry in entries:
        if "srcs:" not in entry or "bbox" not in entry:
            sys.exit(f"trunk layers: unreadable marker in {report}: {entry[:200]}")
        nets = set(re.findall(r"net:(\S+)", entry))
        named = nets & spliced
        if not named:
            continue
        others = nets - spliced
        trunk_others = others & trunk
        signal_others = others - trunk
        if trunk_others:
            new_extra |= trunk_others - kept
        if signal_others:
            signal += 1
        if not others:
            if len(named) == 1:
                new_kept |= named
            else:
                last = max(rounds.get(name, 0) for name in named)
                new_kept |= {name for name in named if rounds.get(name, 0) == last}
    with open(kept_path, "a") as handle:
        for name in sorted(new_kept - kept):
            handle.write(name + "\n")
    with open(extra_path, "a") as handle:
        for name in sorted(new_extra - extra):
            handle.write(name + "\n")
    print(f"markers: {len(entries)}, trunk nets named beside a spliced net {len(new_extra - extra)},"
          f" spliced nets sent back {len(new_kept - kept)}, markers beside a signal net {signal}")


main()
