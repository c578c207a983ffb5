#!/usr/bin/env python3
# ============================================================================
# view_margins.py: Liberty views never optimistic against the flat block
# ============================================================================
"""Adds to each Liberty view of the block the margins that make it at least
as pessimistic as the flat block, at every port and transition, for setup
and hold, in func and shift mode.

    scripts/view_margins.py VIEWS FINAL_DB WORK [JOBS]

from the repository, after flow/views.tcl has written the views. It times
the flat block (the final database with the views' parasitics and the
project SDC, as scripts/view_check_timing.tcl does) and the view in a
wrapper, port by port (scripts/view_session.tcl), and then rewrites
VIEWS/ewc_<corner>.lib from the timing model that write_timing_model wrote,
which it keeps as WORK/ewc_<corner>.model.lib:

* the 5% on-chip variation of the constraints on the load dependence of
  each clock-to-output table, about the port's load of the functional
  constraints: 1.05 times the slope for the longest path, 0.95 times for the
  shortest;
* beside each clock-to-output arc, which holds the longest path, an arc of
  the same pins for the shortest path, which a timer takes for hold because
  it is the smaller one; it starts as a copy of the longest;
* a margin on each arc and transition, the difference between the view and
  the flat block plus GUARD, wherever the view is not at least GUARD more
  pessimistic in either mode: setup and hold constraints of the inputs
  raised, longest clock-to-output delays raised and shortest lowered;
* where the worst path of an output starts at an input port (in shift mode
  a reset goes straight to some outputs), a longest and a shortest arc from
  that input, under the condition of the modes where the flat block has the
  path (test_mode in shift mode), set in the next round;
* a setup or hold arc where the flat block checks an input and the view has
  no arc of that kind, at the clock of the flat path, which starts
  pessimistic and is set in the next round;
* where the worst flat path of an input runs to an output (in shift mode
  the resets take the valids and readies through a gate), the input's
  margin is added to that input to output arc, since a check margin would
  not move the view.

The wrapper is timed again after each change until no port of either mode is
less than GUARD - 1 ps more pessimistic than the flat block (the slacks are
read to 1 ps), and that last comparison is written to WORK/comparison.tsv,
the margins to WORK/margins.tsv. A difference that the view cannot
hold (an output that the view does not time) is written to WORK/flat.tsv,
and the step fails unless that list is empty.
"""

import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
GUARD = 0.005           # ns the view is made more pessimistic than the flat block
DERATE = {"max": 1.05, "min": 0.95}
ROUNDS = 6
START = 10.0            # ns, the constraint of an added arc before it is set
MARK = "margins of scripts/view_margins.py"
ALWAYS = ("scan_en | !scan_en", "test_mode | !test_mode")
MODE_CONDITION = {"func": "!test_mode", "shift": "test_mode"}


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def run_sessions(jobs, work, threads):
    """Runs (name, program, settings) sessions, `threads` at a time on one
    thread each, and returns their outputs by name."""
    def run(job):
        name, program, settings = job
        env = dict(os.environ, **settings)
        result = subprocess.run([program, "-no_splash", "-threads", "1", "-exit", "scripts/view_session.tcl"],
                                env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(os.path.join(work, name + ".log"), "w") as out:
            out.write(result.stdout)
        return name, result.stdout
    with ThreadPoolExecutor(max_workers=threads) as pool:
        return dict(pool.map(run, jobs))


def port_slacks(text):
    """{(port, rf, side): (slack or None, clock or None)} and the directions"""
    slacks, directions = {}, {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] != "pin" or len(fields) != 8:
            continue
        _, port, direction, rf, setup, setup_clock, hold, hold_clock = fields
        directions[port] = direction
        for side, slack, clock in (("max", setup, setup_clock), ("min", hold, hold_clock)):
            slacks[port, rf, side] = (None if slack == "-" else float(slack), None if clock == "-" else clock)
    return slacks, directions


def through_slacks(text):
    """{(input, output, rf, side): slack or None} of the input to output paths"""
    slacks = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "through" and len(fields) == 6:
            _, source, sink, rf, setup, hold = fields
            for side, slack in (("max", setup), ("min", hold)):
                slacks[source, sink, rf, side] = None if slack == "-" else float(slack)
    return slacks


def complaints(text):
    """Warnings and errors while the constraints are read, and any error"""
    found, inside = [], False
    for line in text.splitlines():
        if line == "sdc begin":
            inside = True
        elif line == "sdc end":
            inside = False
        if (inside and re.match(r"(Warning|Error)", line)) or line.startswith("Error"):
            found.append(line)
    return found


# ----------------------------------------------------------------------------
# Liberty text
# ----------------------------------------------------------------------------

class Group:
    """A Liberty group: its opening line, its lines and groups, its closing line"""
    def __init__(self, head, items, tail):
        self.head, self.items, self.tail = head, items, tail

    def name(self):
        match = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)', self.head)
        return match.groups() if match else (None, None)

    def attribute(self, key):
        for item in self.items:
            if isinstance(item, str):
                match = re.match(r"\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % key, item)
                if match:
                    return match.group(1).strip()
        return None

    def groups(self, kind=None):
        return [item for item in self.items if isinstance(item, Group) and (kind is None or item.name()[0] == kind)]

    def lines(self):
        out = [self.head]
        for item in self.items:
            out.extend(item.lines() if isinstance(item, Group) else [item])
        return out + [self.tail]

    def copy(self):
        return Group(self.head, [item.copy() if isinstance(item, Group) else item for item in self.items], self.tail)


def parse(lines):
    """The top group of a Liberty file, from its lines"""
    stack = [Group("", [], "")]
    for line in lines:
        stripped = line.strip()
        if stripped.endswith("{"):
            stack.append(Group(line, [], ""))
        elif stripped == "}":
            group = stack.pop()
            group.tail = line
            stack[-1].items.append(group)
        else:
            stack[-1].items.append(line)
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return stack[0]


def pins(group):
    """Every pin group under a group, within buses too"""
    for item in group.groups():
        if item.name()[0] == "pin":
            yield item
        else:
            yield from pins(item)


def table(group):
    """(index_1 or None, values) of a table group"""
    index, values = None, None
    for item in group.items:
        if isinstance(item, str):
            match = re.match(r'\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;', item)
            if match:
                numbers = [float(x) for x in match.group(2).split(",")]
                if match.group(1) == "index_1":
                    index = numbers
                else:
                    values = numbers
    return index, values


def set_values(group, values):
    for position, item in enumerate(group.items):
        if isinstance(item, str) and re.match(r"\s*values\s*\(", item):
            indent = item[:len(item) - len(item.lstrip())]
            group.items[position] = '%svalues("%s");' % (indent, ",".join("%.5f" % v for v in values))
            return
    raise ValueError("table without values")


def interpolate(index, values, x):
    if x <= index[0] or len(index) == 1:
        return values[0] if len(index) == 1 else values[0] + (values[1] - values[0]) * (x - index[0]) / (index[1] - index[0])
    for k in range(1, len(index)):
        if x <= index[k] or k == len(index) - 1:
            return values[k - 1] + (values[k] - values[k - 1]) * (x - index[k - 1]) / (index[k] - index[k - 1])


def timing_group(indent, clock, kind):
    """A setup or hold arc of a scalar constraint of START, which makes it the
    worst of its port until the next round sets it"""
    inner = indent + "  "
    items = ['%srelated_pin : "%s";' % (inner, clock), "%stiming_type : %s;" % (inner, kind)]
    for rf in ("rise", "fall"):
        items.append(Group("%s%s_constraint(scalar) {" % (inner, rf), ['%s  values("%.5f");' % (inner, START)],
                           inner + "}"))
    return Group(indent + "timing() {", items, indent + "}")


def condition(mode_condition, side):
    always = ALWAYS[0 if side == "max" else 1]
    return always if mode_condition is None else "%s & (%s)" % (mode_condition, always)


def adjust(model_lines, loads, margins, added, through, note):
    """The view: the model with the derate on the load dependence of the
    outputs, a shortest-path arc beside each clock-to-output arc, the added
    arcs, the margins {(port, rf, side): ns}, and the arcs of the input to
    output paths {(input, output): (condition, {(rf, side): ns})}"""
    top = parse(model_lines)
    library = top.groups("library")[0]
    for position, item in enumerate(library.items):
        if isinstance(item, str) and re.match(r"\s*comment\s*:", item):
            library.items[position] = '  comment                        : "%s";' % note
    cell = library.groups("cell")[0]
    for pin in pins(cell):
        port = pin.name()[1]
        direction = pin.attribute("direction")
        arcs = pin.groups("timing")
        if direction == "input":
            for clock, kind in added.get(port, []):
                indent = arcs[0].head[:len(arcs[0].head) - len(arcs[0].head.lstrip())] if arcs else \
                         pin.head[:len(pin.head) - len(pin.head.lstrip())] + "  "
                arc = timing_group(indent, clock, kind)
                pin.items.append(arc)
                arcs.append(arc)
            for arc in arcs:
                side = {"setup_rising": "max", "hold_rising": "min"}.get(arc.attribute("timing_type"))
                if side is None:
                    continue
                for rf in ("rise", "fall"):
                    for constraint in arc.groups("%s_constraint" % rf):
                        _, values = table(constraint)
                        set_values(constraint, [v + margins.get((port, rf, side), 0.0) for v in values])
        elif direction == "output":
            clocked = [arc.copy() for arc in arcs if arc.attribute("timing_type") == "rising_edge"]
            for (source, sink), (mode_condition, offsets) in sorted(through.items()):
                if sink != port or not clocked:
                    continue
                # An input to output path, at the load dependence of the
                # output's clocked arc: offsets of zero give the delay zero at
                # the port's load. A longest and a shortest arc, as below.
                for side in ("max", "min"):
                    arc = clocked[0].copy()
                    indent = arc.head[:len(arc.head) - len(arc.head.lstrip())] + "  "
                    kept = [item for item in arc.items if isinstance(item, Group)]
                    arc.items = ['%srelated_pin : "%s";' % (indent, source), "%stiming_type : combinational;" % indent,
                                 "%stiming_sense : non_unate;" % indent,
                                 "%s/* %s path from %s, which a timer takes for %s */"
                                 % (indent, "longest" if side == "max" else "shortest", source,
                                    "setup" if side == "max" else "hold"),
                                 '%swhen : "%s";' % (indent, condition(mode_condition, side))] + kept
                    for rf in ("rise", "fall"):
                        for delay in arc.groups("cell_%s" % rf):
                            index, values = table(delay)
                            pivot = interpolate(index, values, loads.get(port, index[0])) if index else values[0]
                            sign = 1.0 if side == "max" else -1.0
                            set_values(delay, [DERATE[side] * (v - pivot) + sign * offsets.get((rf, side), 0.0)
                                               for v in values])
                    pin.items.append(arc)
            for arc in arcs:
                if arc.attribute("timing_type") != "rising_edge":
                    continue
                shortest = arc.copy()
                for group, side in ((arc, "max"), (shortest, "min")):
                    for rf in ("rise", "fall"):
                        for delay in group.groups("cell_%s" % rf):
                            index, values = table(delay)
                            pivot = interpolate(index, values, loads.get(port, index[0])) if index else values[0]
                            sign = 1.0 if side == "max" else -1.0
                            set_values(delay, [pivot + DERATE[side] * (v - pivot) + sign * margins.get((port, rf, side), 0.0)
                                               for v in values])
                # A timer keeps one of two arcs of the same pins, type and
                # condition, and takes an arc without a condition only where
                # no arc with one applies. Each arc therefore gets a condition
                # of its own that holds in every mode, and both stay enabled.
                indent = arc.head[:len(arc.head) - len(arc.head.lstrip())] + "  "
                for group, comment, when in ((arc, "longest path, which a timer takes for setup", ALWAYS[0]),
                                             (shortest, "shortest path, which a timer takes for hold", ALWAYS[1])):
                    at = next(k for k, item in enumerate(group.items)
                              if isinstance(item, str) and "timing_type" in item) + 1
                    group.items[at:at] = ["%s/* %s */" % (indent, comment), '%swhen : "%s";' % (indent, when)]
                pin.items.insert(pin.items.index(arc) + 1, shortest)
    return "\n".join(line for item in top.items for line in (item.lines() if isinstance(item, Group) else [item])) + "\n"


def loads_of(sdc):
    loads = {}
    with open(sdc) as text:
        for line in text:
            match = re.match(r"set_load -pin_load (\S+) \[get_ports \{([^}]*)\}\]", line)
            if match:
                for port in match.group(2).split():
                    loads[port] = float(match.group(1))
    return loads


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main(views, database, work, threads):
    os.makedirs(work, exist_ok=True)
    base = {"FLOW_HOME": os.environ["FLOW_HOME"], "PDK_ROOT": os.environ["PDK_ROOT"], "VIEWS_DIR": views}

    # The timing models as write_timing_model wrote them, kept apart so that
    # a second run starts from them again
    model = {}
    for corner in CORNERS:
        view, kept = os.path.join(views, "ewc_%s.lib" % corner), os.path.join(work, "ewc_%s.model.lib" % corner)
        with open(view) as text:
            lines = text.read().splitlines()
        if not any(MARK in line for line in lines[:3]):
            shutil.copyfile(view, kept)
        elif not os.path.exists(kept):
            sys.exit("%s holds margins already and %s is missing" % (view, kept))
        with open(kept) as text:
            model[corner] = text.read().splitlines()

    # The flat block, and the clock arrival at the reference pins under the
    # view's constraints
    jobs = []
    for mode in MODES:
        for corner in CORNERS:
            jobs.append(("flat_%s_%s" % (mode, corner), "openroad",
                         dict(base, VIEW_DESIGN="flat", VIEW_PORTS="1", VIEW_CORNER=corner,
                              VIEW_SDC="constraints/ewc_%s.sdc" % mode, VIEW_DB=database)))
            jobs.append(("latency_%s_%s" % (mode, corner), "openroad",
                         dict(base, VIEW_DESIGN="latency", VIEW_CORNER=corner,
                              VIEW_SDC=os.path.join(views, "ewc_%s_%s.sdc" % (mode, corner)), VIEW_DB=database)))
    outputs = run_sessions(jobs, work, threads)
    flat, flat_through, directions = {}, {}, {}
    for name, text in outputs.items():
        if complaints(text):
            sys.exit("%s: %s (see %s)" % (name, complaints(text)[0], work))
        if name.startswith("flat_"):
            flat[name[5:]], found = port_slacks(text)
            flat_through[name[5:]] = through_slacks(text)
            directions.update(found)
            if not found:
                sys.exit("%s: no port slacks (see %s)" % (name, work))

    # Input to output paths that are the worst of an output, in the modes
    # where the flat block has them
    pair_modes = {}
    for mode in MODES:
        for corner in CORNERS:
            for (source, sink, rf, side), slack in flat_through["%s_%s" % (mode, corner)].items():
                if slack is not None:
                    pair_modes.setdefault((source, sink), set()).add(mode)
    through = {corner: {pair: (None if len(modes) == len(MODES) else MODE_CONDITION[min(modes)], {})
                        for pair, modes in pair_modes.items()} for corner in CORNERS}
    paired = {port for pair in pair_modes for port in pair}

    # The check arcs that each input has in the models
    kinds = {}
    for corner in CORNERS:
        kinds[corner] = {}
        for pin in pins(parse(model[corner]).groups("library")[0].groups("cell")[0]):
            kinds[corner][pin.name()[1]] = {arc.attribute("timing_type") for arc in pin.groups("timing")}

    loads = loads_of(os.path.join(views, "ewc_func_slow.sdc"))
    margins = {corner: {} for corner in CORNERS}
    added = {corner: {} for corner in CORNERS}
    history, fresh = [], set()
    # The first round times the models as they were written, for the record
    for round_number in range(-1, ROUNDS + 1):
        folder = os.path.join(work, "model" if round_number < 0 else "round%d" % round_number)
        os.makedirs(folder, exist_ok=True)
        for corner in CORNERS:
            with open(os.path.join(folder, "ewc_%s.lib" % corner), "w") as out:
                if round_number < 0:
                    out.write("\n".join(model[corner]) + "\n")
                else:
                    out.write(adjust(model[corner], loads, margins[corner], added[corner], through[corner], MARK))
        jobs = [("model_%s_%s" % (mode, corner), "sta",
                 dict(base, VIEW_DESIGN="model", VIEW_CORNER=corner, VIEW_LIB=os.path.join(folder, "ewc_%s.lib" % corner),
                      VIEW_THROUGH=" ".join("%s:%s" % pair for pair in sorted(pair_modes)),
                      VIEW_SDC=os.path.join(views, "ewc_%s_%s.sdc" % (mode, corner)),
                      VIEW_LATENCY=os.path.join(work, "latency_%s_%s.log" % (mode, corner)), VIEW_WORK=folder))
                for mode in MODES for corner in CORNERS]
        outputs = run_sessions(jobs, folder, threads)

        rows, needed, cannot, changes = [], {}, [], 0

        # Input to output arcs of this mode and corner whose flat path is
        # the input's worst, for the transition and side
        def binding_through(port, rf, side, flat_slack):
            return [(source, sink)
                    for (source, sink, through_rf, through_side), slack in flat_through[mode_corner].items()
                    if source == port and through_rf == rf and through_side == side and slack is not None
                    and abs(slack - flat_slack) < 0.0015 and (source, sink) in through[corner]]
        settle, fresh = fresh, set()
        # The input to output arcs first: in the first round, whose arcs have
        # the delay zero at the port's load, each offset is set; later it is
        # only raised. The ports of a pair whose arcs change are compared in
        # the next round.
        unsettled = set()
        if round_number >= 0:
            offsets = {}
            for mode in MODES:
                for corner in CORNERS:
                    view = through_slacks(outputs["model_%s_%s" % (mode, corner)])
                    for key, flat_slack in flat_through["%s_%s" % (mode, corner)].items():
                        source, sink, rf, side = key
                        if flat_slack is None or (source, sink) not in through[corner]:
                            continue
                        if view.get(key) is None:
                            cannot.append((mode, corner, "%s to %s" % (source, sink), rf, side, flat_slack))
                            continue
                        optimism = view[key] - flat_slack + GUARD
                        if round_number == 0 or optimism > 0.0015:
                            offsets[corner, source, sink, rf, side] = max(offsets.get((corner, source, sink, rf, side),
                                                                                      -1e9), optimism)
            for (corner, source, sink, rf, side), optimism in offsets.items():
                table_offsets = through[corner][source, sink][1]
                table_offsets[rf, side] = table_offsets.get((rf, side), 0.0) + optimism
                unsettled.update((source, sink))
                changes += 1
        for mode in MODES:
            for corner in CORNERS:
                mode_corner = "%s_%s" % (mode, corner)
                text = outputs["model_%s_%s" % (mode, corner)]
                if complaints(text):
                    sys.exit("model %s %s: %s (see %s)" % (mode, corner, complaints(text)[0], folder))
                view, _ = port_slacks(text)
                if not view:
                    sys.exit("model %s %s: no port slacks (see %s)" % (mode, corner, folder))
                for key, (flat_slack, clock) in sorted(flat["%s_%s" % (mode, corner)].items()):
                    port, rf, side = key
                    if port in unsettled:
                        rows.append((mode, corner, port, directions[port], rf, side, flat_slack,
                                     view.get(key, (None, None))[0]))
                        continue
                    view_slack = view.get(key, (None, None))[0]
                    rows.append((mode, corner, port, directions[port], rf, side, flat_slack, view_slack))
                    if flat_slack is None:
                        continue
                    if view_slack is None:
                        kind = {"max": "setup_rising", "min": "hold_rising"}[side]
                        if round_number < 0:
                            pass
                        elif directions[port] == "input" and clock and kind not in kinds[corner].get(port, set()) \
                             and kind not in [k for _, k in added[corner].get(port, [])]:
                            added[corner].setdefault(port, []).append((clock, kind))
                            fresh.add((corner, port, side))
                            changes += 1
                        else:
                            cannot.append((mode, corner, port, rf, side, flat_slack))
                        continue
                    # The slacks are read to 1 ps, so a view GUARD - 1 ps more
                    # pessimistic is left as it is. An input whose view
                    # figure comes from another arc (an input to output path)
                    # gets a check arc of its own first.
                    optimism = view_slack - flat_slack + GUARD
                    if (corner, port, side) in settle:
                        # An arc added in the last round is set, down or up.
                        needed[corner, key] = max(needed.get((corner, key), -1e9), optimism)
                    elif round_number >= 0 and optimism > 0.0015:
                        kind = {"max": "setup_rising", "min": "hold_rising"}[side]
                        if directions[port] == "input" and clock and kind not in kinds[corner].get(port, set()) \
                           and kind not in [k for _, k in added[corner].get(port, [])]:
                            added[corner].setdefault(port, []).append((clock, kind))
                            fresh.add((corner, port, side))
                            changes += 1
                        elif directions[port] == "input" and clock and kind not in kinds[corner].get(port, set()) \
                             and (clock, kind) not in added[corner].get(port, []):
                            cannot.append((mode, corner, port, rf, side, flat_slack))
                        elif binding_through(port, rf, side, flat_slack):
                            # The input's worst flat path runs to an output, so
                            # a check margin would not move the view: the
                            # input to output arcs of that path take it.
                            for source, sink in binding_through(port, rf, side, flat_slack):
                                table_offsets = through[corner][source, sink][1]
                                table_offsets[rf, side] = table_offsets.get((rf, side), 0.0) + optimism
                                unsettled.update((source, sink))
                            changes += 1
                        else:
                            needed[corner, key] = max(needed.get((corner, key), 0.0), optimism)
        # One view serves both modes, so it takes the larger margin.
        for (corner, key), optimism in needed.items():
            margins[corner][key] = margins[corner].get(key, 0.0) + optimism
            if abs(optimism) > 0.0015:
                changes += 1
        history.append(rows)
        if round_number < 0:
            continue
        print("round %d: %d changes" % (round_number, changes), flush=True)
        for (corner, (port, rf, side)), optimism in sorted(needed.items(), key=lambda item: -item[1])[:5]:
            print("  largest: %s %s %s %s %.0f ps" % (corner, port, rf, {"max": "setup", "min": "hold"}[side],
                                                     optimism * 1000), flush=True)
        if not changes:
            break
    else:
        sys.exit("the views are still optimistic after %d rounds (see %s)" % (ROUNDS, work))

    # The views, the last comparison, the margins and what is timed flat
    for corner in CORNERS:
        shutil.copyfile(os.path.join(folder, "ewc_%s.lib" % corner), os.path.join(views, "ewc_%s.lib" % corner))
    with open(os.path.join(work, "comparison.tsv"), "w") as out:
        out.write("mode\tcorner\tport\tdirection\ttransition\tside\tflat\tview\tfirst view\n")
        for row, first in zip(history[-1], history[0]):
            out.write("\t".join("-" if x is None else str(x) for x in row + (first[-1],)) + "\n")
    with open(os.path.join(work, "margins.tsv"), "w") as out:
        out.write("corner\tport\ttransition\tside\tmargin (ps)\n")
        for corner in CORNERS:
            for (port, rf, side), margin in sorted(margins[corner].items()):
                out.write("%s\t%s\t%s\t%s\t%.0f\n" % (corner, port, rf, side, margin * 1000))
            for port, arcs in sorted(added[corner].items()):
                for clock, kind in arcs:
                    out.write("%s\t%s\t-\t%s arc added at %s\t-\n" % (corner, port, kind, clock))
            for (source, sink), (mode_condition, offsets) in sorted(through[corner].items()):
                for (rf, side), offset in sorted(offsets.items()):
                    out.write("%s\t%s to %s (when %s)\t%s\t%s\t%.0f\n"
                              % (corner, source, sink, mode_condition, rf, side, offset * 1000))
    with open(os.path.join(work, "flat.tsv"), "w") as out:
        out.write("mode\tcorner\tport\ttransition\tside\tflat slack (ns)\n")
        for row in cannot:
            out.write("\t".join(str(x) for x in row) + "\n")

    # Summary: the worst optimism of the model, overall and at the ports that
    # are neither resets nor the outputs that a reset reaches in shift mode,
    # its checks that the flat block makes and it does not, and the least and
    # largest pessimism of the view
    print("\t".join(("mode", "corner", "side", "model, worst optimism (ps)", "model, elsewhere (ps)",
                      "model, checks missing", "view, least pessimism (ps)", "view, largest pessimism (ps)")))
    apart = paired | {port for corner in CORNERS for port in added[corner]}
    for mode in MODES:
        for corner in CORNERS:
            for side in ("max", "min"):
                def worst(rows, sign, skip=()):
                    found = [(sign * (r[7] - r[6]), r[2]) for r in rows if r[:2] == (mode, corner) and r[5] == side
                             and r[6] is not None and r[7] is not None and r[2] not in skip]
                    return "%.0f (%s)" % (max(found)[0] * 1000, max(found)[1]) if found else "-"
                missing = len([r for r in history[0] if r[:2] == (mode, corner) and r[5] == side
                               and r[6] is not None and r[7] is None])
                least = min(r[6] - r[7] for r in history[-1] if r[:2] == (mode, corner) and r[5] == side
                            and r[6] is not None and r[7] is not None)
                print("\t".join((mode, corner, {"max": "setup", "min": "hold"}[side], worst(history[0], 1),
                                 worst(history[0], 1, apart), str(missing), "%.0f" % (least * 1000),
                                 worst(history[-1], -1))))
    if cannot:
        print("timed flat: %d port checks (see %s)" % (len(cannot), os.path.join(work, "flat.tsv")))
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]) if len(sys.argv) == 5 else 1))
