#!/usr/bin/env python3
# ============================================================================
# eco_patch.py: functional patch from two synthesized netlists
# ============================================================================
"""Usage: eco_patch.py OLD.v NEW.v DB_CELLS.txt PATCH.txt LIB...

OLD.v is the synthesis that the layout was built from, NEW.v the synthesis of
the changed RTL, DB_CELLS.txt the layout's cells (name and master, one a
line). PATCH.txt is read by flow/eco_window.tcl.
"""

import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile

CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


def is_leaf(cell_type):
    return bool(re.match(r"sg13g2_(s?df|dl[lh]|.*lgcp)|RM_IHPSG13", cell_type))


def is_buffer(cell_type):
    return bool(re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", cell_type))


def base_type(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def read_netlist(path, libs, work):
    out = os.path.join(work, os.path.basename(path) + ".json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    script += f"read_verilog {path}; hierarchy -top ewc; write_json {out}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    with open(out) as handle:
        module = json.load(handle)["modules"]["ewc"]

    cells = {}
    driver = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise SystemExit(f"no pin directions for {cell['type']} ({name})")
        cells[name] = cell
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        driver[bit] = ("cell", name, pin, index)
    ports = module["ports"]
    for name, port in ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                driver[bit] = ("port", name, index)
    return {"cells": cells, "driver": driver, "ports": ports}


def rename(netlist, name, new_name):
    print(f"eco_patch: {name} is {new_name}")
    if new_name in netlist["cells"]:
        rename(netlist, new_name, new_name + "_renamed")
    cell = netlist["cells"].pop(name)
    netlist["cells"][new_name] = cell
    for bit, source in netlist["driver"].items():
        if source[0] == "cell" and source[1] == name:
            netlist["driver"][bit] = ("cell", new_name, source[2], source[3])


# ----------------------------------------------------------------------------
# Cone values
# ----------------------------------------------------------------------------

# Every net gets its value under the same random patterns of the register,
# macro and port outputs, in both netlists. Synthesis maps the whole design
# again, so equal functions seldom keep equal gates; equal values mark them
# instead, and the equivalence check of the final netlist proves the result.
PATTERNS = 16384
ALL = (1 << PATTERNS) - 1
TEXTS = {}


def read_functions(libs):
    functions = {}
    for lib in libs:
        cell = None
        pin = None
        direction = None
        with open(lib) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    expression = re.sub(r"([A-Za-z_]\w*)", r'v["\1"]', text)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "ALL", expression)
                    functions.setdefault(cell, {})[pin] = compile(f"ALL & ({expression})", f"{cell}.{pin}", "eval")
                    TEXTS.setdefault(cell, {})[pin] = text
    return functions


# A quarter of the patterns are uniform, and the rest hold few ones or few
# zeros, so that wide fields often equal each other (all zeros, all ones).
# With uniform patterns alone, a 14-bit compare met its equal case about once
# in 16,384 patterns, and a gate that differs only there was taken as equal.
def pattern(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    generator = random.Random(seed)
    quarter = PATTERNS // 4

    def word(ones_in):
        value = (1 << quarter) - 1
        for _ in range(ones_in):
            value &= generator.getrandbits(quarter)
        return value

    uniform = generator.getrandbits(quarter)
    sparse = word(4)
    sparser = word(6)
    dense = ((1 << quarter) - 1) ^ word(4)
    return uniform | sparse << quarter | sparser << 2 * quarter | dense << 3 * quarter


def values(netlist, functions):
    value = {}
    for bit in netlist["driver"]:
        if bit in value:
            continue
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            source = netlist["driver"].get(current)
            if source is None:
                value[current] = 0
                stack.pop()
                continue
            if source[0] == "port":
                value[current] = pattern(("port", source[1], source[2]))
                stack.pop()
                continue
            _, name, pin, index = source
            cell = netlist["cells"][name]
            if is_leaf(cell["type"]) or cell["type"] not in functions:
                value[current] = pattern(("leaf", name, pin, index))
                stack.pop()
                continue
            inputs = {p: bits[0] for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] == "input"}
            pending = [b for b in inputs.values() if isinstance(b, int) and b not in value]
            if pending:
                stack.extend(pending)
                continue
            v = {p: (value[b] if isinstance(b, int) else (ALL if b == "1" else 0)) for p, b in inputs.items()}
            value[current] = eval(functions[cell["type"]][pin], {"ALL": ALL, "v": v})
            stack.pop()
    return value


def bit_value(netlist, value, bit):
    if isinstance(bit, int):
        return value[bit] if bit in value else 0
    return ALL if bit == "1" else 0


def endpoints(netlist):
    """Input pins of leaf cells and output port bits, with their bits."""
    points = {}
    for name, cell in netlist["cells"].items():
        if not is_leaf(cell["type"]):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input" or pin in CLOCK_PINS:
                continue
            for index, bit in enumerate(bits):
                points[("pin", name, pin, index)] = bit
    for name, port in netlist["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                points[("port", name, index)] = bit
    return points


# ----------------------------------------------------------------------------
# Patch lines
# ----------------------------------------------------------------------------

def origin(netlist, bit):
    """The port or cell pin behind a bit, through buffers."""
    while isinstance(bit, int):
        source = netlist["driver"].get(bit)
        if source is None:
            return None
        if source[0] == "port":
            return source
        cell = netlist["cells"][source[1]]
        if not is_buffer(cell["type"]):
            return ("pin", source[1], source[2], source[3])
        bit = cell["connections"]["A"][0]
    return None


def build_patch(old, new, new_value, reusable, refuted, new_leaves, changed):
    """Patch lines, the count of new gates, and the reused gate nets."""
    lines = []
    net_names = {}
    reused = {}

    def reference(bit):
        """A net of the layout, or of the patch, that carries this bit."""
        if not isinstance(bit, int):
            return f"const {1 if bit == '1' else 0}"
        source = new["driver"].get(bit)
        if source is not None and source[0] == "cell" and re.match(r"sg13g2_tie(hi|lo)", new["cells"][source[1]]["type"]):
            return f"const {1 if new['cells'][source[1]]['type'] == 'sg13g2_tiehi' else 0}"
        signature = bit_value(new, new_value, bit)
        found = reusable.get(signature)
        if found is not None and (bit, found) not in refuted:
            if origin(new, bit) != found:
                reused[(bit, found)] = True
            if found[0] == "port":
                return f"port {found[1]} {found[2]} {len(old['ports'][found[1]]['bits'])}"
            return f"pin {found[1]} {found[2]} {found[3]}"
        source = new["driver"].get(bit)
        if source is None:
            raise SystemExit(f"bit {bit} of the new netlist has no driver")
        if source[0] == "port":
            return f"port {source[1]} {source[2]} {len(new['ports'][source[1]]['bits'])}"
        _, name, pin, index = source
        cell = new["cells"][name]
        if is_leaf(cell["type"]):
            return f"pin {name} {pin} {index}"
        if is_buffer(cell["type"]):
            return reference(cell["connections"]["A"][0])
        if bit not in net_names:
            gate = f"eco_window_gate_{len(net_names)}"
            net = f"eco_window_net_{len(net_names)}"
            net_names[bit] = net
            inputs = []
            for input_pin, bits in sorted(cell["connections"].items()):
                if cell["port_directions"][input_pin] == "input":
                    inputs.append((input_pin, reference(bits[0])))
            lines.append(f"gate {gate} {cell['type']} {pin} {net}")
            for input_pin, ref in inputs:
                lines.append(f"input {gate} {input_pin} {ref}")
        return f"net {net_names[bit]}"

    for name in new_leaves:
        cell = new["cells"][name]
        lines.append(f"leaf {name} {cell['type']}")
    for name in new_leaves:
        cell = new["cells"][name]
        for pin, bits in sorted(cell["connections"].items()):
            if pin in CLOCK_PINS and cell["port_directions"][pin] == "input":
                source = new["driver"].get(bits[0])
                if source is None or source[0] == "port":
                    lines.append(f"clock {name} {pin} port {source[1] if source else 'none'}")
                else:
                    lines.append(f"clock {name} {pin} gate {source[1]}")
    for point, bit in changed:
        ref = reference(bit)
        if point[0] == "pin":
            lines.append(f"endpoint {point[1]} {point[2]} {point[3]} {ref}")
        else:
            lines.append(f"output {point[1]} {point[2]} {len(new['ports'][point[1]]['bits'])} {ref}")
    return lines, len(net_names), list(reused)


# ----------------------------------------------------------------------------
# Proof of reused nets
# ----------------------------------------------------------------------------

# Equal values under the patterns are not equal functions: a gate that
# differs only where several wide fields meet exact values is never told
# apart. Every reused gate net is therefore proved equal to the new net that
# it stands for, over the register, macro and port outputs, by Yosys's SAT
# solver, and a refuted one is copied from the new netlist instead.

def cone_verilog(netlist, bit, prefix, lines, inputs, done):
    if not isinstance(bit, int):
        return "1'b1" if bit == "1" else "1'b0"
    key = (prefix, bit)
    if key in done:
        return done[key]
    source = netlist["driver"].get(bit)
    if source is None:
        return "1'b0"
    if source[0] == "port":
        wire = "in_" + re.sub(r"\W", "_", f"port_{source[1]}_{source[2]}")
        inputs.add(wire)
    else:
        _, name, pin, index = source
        cell = netlist["cells"][name]
        if is_leaf(cell["type"]) or cell["type"] not in TEXTS:
            wire = "in_" + re.sub(r"\W", "_", f"leaf_{name}_{pin}_{index}")
            inputs.add(wire)
        else:
            wire = f"{prefix}_{bit}"
            done[key] = wire

            def operand(match):
                return cone_verilog(netlist, cell["connections"][match.group(1)][0], prefix, lines, inputs, done)

            text = TEXTS[cell["type"]][pin]
            expression = re.sub(r"([A-Za-z_]\w*)", operand, text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            lines.append(f"  wire {wire} = {expression};")
    done[key] = wire
    return wire


def prove_reuse(old, new, reused, work):
    if not reused:
        return []
    path = os.path.join(work, "reuse_miters.v")
    script = []
    with open(path, "w") as handle:
        for number, (bit, found) in enumerate(reused):
            lines = []
            inputs = set()
            new_wire = cone_verilog(new, bit, "n", lines, inputs, {})
            if found[0] == "port":
                old_bit = old["ports"][found[1]]["bits"][found[2]]
            else:
                old_bit = old["cells"][found[1]]["connections"][found[2]][found[3]]
            old_wire = cone_verilog(old, old_bit, "o", lines, inputs, {})
            ports = ", ".join(sorted(inputs) + ["diff"])
            handle.write(f"module miter_{number}({ports});\n")
            for wire in sorted(inputs):
                handle.write(f"  input {wire};\n")
            handle.write("  output diff;\n" + "\n".join(lines) + "\n")
            handle.write(f"  assign diff = {new_wire} ^ {old_wire};\nendmodule\n")
            script.append(f"sat -prove diff 0 miter_{number}")
    result = subprocess.run(["yosys", "-p", f"read_verilog {path}; " + "; ".join(script)],
                            capture_output=True, text=True)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)", result.stdout)
    if result.returncode != 0 or len(verdicts) != len(reused):
        raise SystemExit(f"eco_patch: the reuse proof did not run ({len(verdicts)} of {len(reused)} verdicts)")
    return [pair for pair, verdict in zip(reused, verdicts) if "FAIL" in verdict]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    old_path, new_path, db_path, patch_path = sys.argv[1:5]
    libs = sys.argv[5:]
    work = tempfile.mkdtemp(prefix="eco_patch_")
    old = read_netlist(old_path, libs, work)
    new = read_netlist(new_path, libs, work)

    db_cells = {}
    with open(db_path) as handle:
        for line in handle:
            name, master = line.split()
            db_cells[name] = master

    functions = read_functions(libs)

    # Synthesis keeps one of several equal registers, and need not keep the
    # same one twice. A new register whose inputs match those of a register
    # that only the old netlist has takes that register's name.
    def input_key(netlist, value, name):
        cell = netlist["cells"][name]
        pins = sorted((p, tuple(bit_value(netlist, value, b) for b in bits))
                      for p, bits in cell["connections"].items()
                      if cell["port_directions"][p] == "input" and p not in CLOCK_PINS)
        return (cell["type"], tuple(pins))

    def unmatched(first, second):
        names = []
        for name, cell in first["cells"].items():
            if not is_leaf(cell["type"]):
                continue
            other = second["cells"].get(name)
            if other is None or other["type"] != cell["type"]:
                names.append(name)
        return names

    old_value = values(old, functions)
    for attempt in range(8):
        new_value = values(new, functions)
        added = unmatched(new, old)
        lost = unmatched(old, new)
        if not lost:
            break
        lost_keys = {}
        for name in lost:
            lost_keys.setdefault(input_key(old, old_value, name), []).append(name)
        renamed = 0
        for name in sorted(added):
            key = input_key(new, new_value, name)
            if len(lost_keys.get(key, [])) == 1:
                rename(new, name, lost_keys.pop(key)[0])
                renamed += 1
        print(f"eco_patch: {renamed} registers take the name of an equal register of the old netlist")
        if not renamed:
            break

    # Nets of the layout that a new cone may reuse, by value: register and
    # port outputs first, then gates that the layout still holds
    reusable = {}
    for bit, source in sorted(old["driver"].items(), key=lambda item: (item[1][0] != "port", str(item[1]))):
        found = old_value[bit]
        if found in reusable or found in (0, ALL):
            continue
        if source[0] == "port":
            reusable[found] = ("port", source[1], source[2])
            continue
        _, name, pin, index = source
        cell = old["cells"][name]
        if is_leaf(cell["type"]):
            reusable[found] = ("pin", name, pin, index)
    for bit, source in sorted(old["driver"].items(), key=lambda item: str(item[1])):
        found = old_value[bit]
        if found in reusable or found in (0, ALL) or source[0] == "port":
            continue
        _, name, pin, index = source
        cell = old["cells"][name]
        master = db_cells.get(name)
        if is_buffer(cell["type"]) or master is None or is_leaf(cell["type"]):
            continue
        if base_type(master) == base_type(cell["type"]):
            reusable[found] = ("pin", name, pin, index)

    # Changed and new endpoints
    old_points = endpoints(old)
    new_points = endpoints(new)
    changed = []
    for point, bit in sorted(new_points.items(), key=str):
        if point in old_points and bit_value(old, old_value, old_points[point]) == bit_value(new, new_value, bit):
            continue
        changed.append((point, bit))

    new_leaves = sorted(unmatched(new, old))
    lost_leaves = sorted(unmatched(old, new))
    if lost_leaves:
        raise SystemExit(f"registers gone in the new netlist: {' '.join(lost_leaves)}")

    # The patch, built again without any reuse that the proof refutes
    refuted = set()
    for attempt in range(10):
        lines, gate_count, reused = build_patch(old, new, new_value, reusable, refuted, new_leaves, changed)
        failed = prove_reuse(old, new, reused, work)
        print(f"eco_patch: {len(reused)} nets of the layout reused, {len(failed)} refuted by proof")
        if not failed:
            break
        refuted.update(failed)
    else:
        raise SystemExit("eco_patch: reuse still refuted after ten attempts")

    with open(patch_path, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py from %s and %s\n" % (old_path, new_path))
        handle.write("\n".join(lines) + "\n")
    kinds = {}
    for line in lines:
        kinds[line.split()[0]] = kinds.get(line.split()[0], 0) + 1
    print(f"eco_patch: {len(new_leaves)} new registers and gates, {len(changed)} changed endpoints, "
          f"{gate_count} new logic cells", " ".join(f"{k}={v}" for k, v in sorted(kinds.items())))


if __name__ == "__main__":
    main()
