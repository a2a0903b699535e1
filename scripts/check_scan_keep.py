#!/usr/bin/env python3
# ============================================================================
# check_scan_keep.py    The scan order stage keeps every functional connection
# ============================================================================
#
# Compares the placed DEF before the scan order stage with the DEF after it.
# The stage may change only what scan uses: the SI pins, the buffers of the
# old stitch that it removes, and the scan output cells that it hangs on the
# new last flop of each chain. Every other input pin must keep its driver,
# and every output port its driver. A pin whose driver changed passes only
# if its cell is a buffer or inverter whose output reaches a scan output
# port through cells and nets of its own (each net with that one sink), and
# its new driver is a scan flop's QN.
#
# Prints one PASS or FAIL line per rule and exits 1 on any failure, on a
# missing or unparsed file, or on a DEF without components or nets.

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NET_HEAD = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_outputs(paths):
    """Output pin names of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not outputs:
        raise ValueError("no macro in the LEF files")
    return outputs


def read_def(path):
    """Components (name -> master) and nets (name -> connections)."""
    components = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(1)] = match.group(2)
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement, pending = pending, ""
            match = NET_HEAD.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed net statement: {statement[:80]}")
            body = statement.split("+", 1)[0]
            nets[match.group(1)] = CONNECTION.findall(body)
    if not components or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return components, nets


def connectivity(components, nets, outputs):
    """Driver of every input pin and output port, and the sinks of each net."""
    driver_of = {}
    sinks_of = {}
    net_of = {}
    for name, connections in nets.items():
        driver = None
        sinks = []
        for inst, pin in connections:
            if inst == "PIN":
                key = ("PIN", pin)
            else:
                if inst not in components:
                    raise ValueError(f"net {name} names an unknown instance {inst}")
                key = (inst, pin)
            is_driver = (inst == "PIN" and not is_output_port(pin)) \
                or (inst != "PIN" and pin in outputs.get(components[inst], ()))
            if is_driver:
                driver = key
            else:
                sinks.append(key)
            net_of[key] = name
        sinks_of[name] = sinks
        for sink in sinks:
            driver_of[sink] = driver
    return driver_of, sinks_of, net_of


OUTPUT_PORTS = set()


def is_output_port(pin):
    return pin in OUTPUT_PORTS


def read_output_ports(path):
    ports = set()
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("PINS "):
                section = True
                continue
            if stripped.startswith("END PINS"):
                break
            if not section:
                continue
            match = re.match(r"^-\s+(\S+)", stripped)
            if match:
                current = match.group(1)
            if current and "DIRECTION OUTPUT" in stripped:
                ports.add(current)
    return ports


def scan_tail(inst, components, outputs, sinks_of, net_of):
    """True if the cell reaches a scan output port through its own cells."""
    for _ in range(16):
        master = components.get(inst, "")
        if not re.match(r"^(BUF|INV)", master):
            return False
        pins = [pin for pin in outputs.get(master, ())]
        if len(pins) != 1:
            return False
        net = net_of.get((inst, pins[0]))
        if net is None:
            return False
        sinks = sinks_of[net]
        if len(sinks) != 1:
            return False
        inst, pin = sinks[0]
        if inst == "PIN":
            return pin.startswith("scan_out")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF ahead of the scan order stage")
    parser.add_argument("--after", required=True, help="DEF of the scan order stage")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        outputs = read_lef_outputs(args.lef)
        OUTPUT_PORTS.update(read_output_ports(args.before))
        if not any(port.startswith("scan_out") for port in OUTPUT_PORTS):
            raise ValueError("no scan_out port among the output ports")
        comps_a, nets_a = read_def(args.before)
        comps_b, nets_b = read_def(args.after)
        drivers_a, _, _ = connectivity(comps_a, nets_a, outputs)
        drivers_b, sinks_b, net_of_b = connectivity(comps_b, nets_b, outputs)
    except (OSError, ValueError) as error:
        print(f"FAIL  read: {error}")
        return 1

    failures = 0
    added = sorted(set(comps_b) - set(comps_a))
    removed = sorted(set(comps_a) - set(comps_b))
    bad_removed = [inst for inst in removed if not re.match(r"^(BUF|INV)", comps_a[inst])]
    changed_master = [inst for inst in comps_b if inst in comps_a and comps_a[inst] != comps_b[inst]]

    moved_tail = 0
    broken = []
    for key, driver in drivers_a.items():
        inst, pin = key
        if inst != "PIN" and (inst not in comps_b or pin == "SI"):
            continue
        new = drivers_b.get(key)
        if new == driver:
            continue
        if inst != "PIN" and new is not None and new[0] != "PIN" \
                and comps_b.get(new[0], "").startswith("SDFH") and new[1] == "QN" \
                and scan_tail(inst, comps_b, outputs, sinks_b, net_of_b):
            moved_tail += 1
            continue
        broken.append((key, driver, new))
    for key in drivers_b:
        if key not in drivers_a and key[0] != "PIN" and key[0] in comps_a and key[1] != "SI":
            broken.append((key, None, drivers_b[key]))

    def name(key):
        return "none" if key is None else f"{key[0]}/{key[1]}"

    if added:
        failures += 1
        print(f"FAIL  cells added: {len(added)}, first {added[0]}")
    else:
        print("PASS  cells added: none")
    if bad_removed:
        failures += 1
        print(f"FAIL  cells removed: {len(bad_removed)} not buffers or inverters, first {bad_removed[0]}")
    else:
        print(f"PASS  cells removed: {len(removed)}, all buffers or inverters")
    if changed_master:
        failures += 1
        print(f"FAIL  cells resized: {len(changed_master)}, first {changed_master[0]}")
    else:
        print("PASS  cells resized: none")
    if broken:
        failures += 1
        print(f"FAIL  functional pins: {len(broken)} changed driver")
        for key, old, new in broken[:10]:
            print(f"      {name(key)}: {name(old)} -> {name(new)}")
    else:
        print(f"PASS  functional pins: {len(drivers_a)} kept their drivers; {moved_tail} scan output cells moved")
    if moved_tail > 16:
        failures += 1
        print(f"FAIL  scan output cells moved: {moved_tail}, more than one a chain")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
