#!/usr/bin/env python3
# Scan chain trace and shift comparison
import argparse
import re
import sys

import netlist

CHAIN_GATES = re.compile(r"(BUF|INV|CKINV|HB|ASSIGN)")


def next_stage(module, net, blocks):
    """Search forward through buffers and inverters for the next chain element; return it with the inversions passed."""
    queue = [(net, 0)]
    seen = set()
    found = []
    while queue and len(seen) < 256:
        net, inversions = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            cell = module.cells[instance]
            if cell.startswith("SDF") and pin == "SI":
                return ("flop", instance, inversions)
            if cell in blocks and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inversions))
            elif CHAIN_GATES.match(cell):
                output = module.instances[instance]["Y"]
                queue.append((output, inversions + (cell.startswith("INV") or cell.startswith("CKINV"))))
        if net in module.outputs:
            found.append(("port", module.outputs[net], inversions))
    found.sort(key=lambda entry: not (entry[0] == "block" or str(entry[1]).startswith("scan_out")))
    return found[0] if found else (None, None, 0)


def trace(module, blocks):
    """Trace every chain from its scan_in bit; blocks maps a hardened block's cell name to its own chains."""
    module.outputs = {}
    for port in module.ports:
        if module.directions.get(port) == "output":
            for bit in module.port_bits(port):
                module.outputs[bit] = bit
    chains = {}
    for bit in module.port_bits("scan_in"):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        net = bit
        length = 0
        own = 0
        inversions = 0
        domains = set()
        end = None
        steps = 0
        while steps < 100000:
            steps += 1
            kind, item, passed = next_stage(module, net, blocks)
            inversions += passed
            if kind == "flop":
                length += 1
                own += 1
                inversions += 1
                root, _ = netlist.clock_root(module, module.instances[item]["CLK"])
                domains.add(root)
                net = module.instances[item]["QN"]
                continue
            if kind == "block":
                instance, pin = item
                inner = blocks[module.cells[instance]][int(re.search(r"\[(\d+)\]", pin).group(1))]
                if inner["end"] is None:
                    end = f"{instance}/{pin} (broken inside)"
                    break
                length += inner["length"]
                inversions += inner["inversions"]
                for domain in inner["domains"]:
                    outer = module.instances[instance].get(domain)
                    root, _ = netlist.clock_root(module, outer) if outer else (None, [])
                    domains.add(root)
                net = module.instances[instance].get(inner["end"])
                if net is None:
                    end = f"{instance}/{inner['end']} (unconnected)"
                    break
                continue
            end = item
            break
        chains[index] = {"length": length, "own": own, "inversions": inversions, "domains": sorted(str(d) for d in domains), "end": end}
    return chains


def load_level(path, slice_path):
    definitions = {}
    blocks = {}
    if slice_path:
        slice_modules = netlist.read(slice_path)
        slice_module = slice_modules["tde_slice"]
        netlist.connect(slice_module, {})
        print(f"scan: tracing the slice netlist {slice_path}")
        blocks["tde_slice"] = trace(slice_module, {})
        definitions["tde_slice"] = slice_module
    modules = netlist.read(path, definitions)
    tops = [name for name in modules if name not in definitions]
    if len(tops) != 1:
        netlist.fail(f"{path} holds modules {tops}, expected one top")
    module = modules[tops[0]]
    netlist.connect(module, definitions)
    return module, blocks


def command_trace(options):
    try:
        module, blocks = load_level(options.netlist, options.slice_netlist)
    except netlist.NetlistError as error:
        netlist.fail(str(error))
    if "scan_in" not in module.ports:
        netlist.fail(f"{module.name} has no scan_in port")
    print(f"scan: tracing {module.name} in {options.netlist}")
    chains = trace(module, blocks)
    flops = sum(1 for cell in module.cells.values() if cell.startswith("SDF"))
    faults = 0
    chained = 0
    with open(options.out, "w") as table:
        table.write("chain\tlength\tinversions\tdomain\tend\n")
        for index in sorted(chains):
            chain = chains[index]
            expected_end = f"scan_out[{index}]"
            domain = "/".join(chain["domains"]) or "none"
            problems = []
            if chain["length"] > options.limit:
                problems.append(f"over {options.limit} flops")
            if len(chain["domains"]) > 1:
                problems.append("mixed domains")
            if chain["length"] == 0:
                problems.append("no flops")
            if chain["end"] != expected_end:
                problems.append(f"ends at {chain['end']}")
            status = "FAIL " + ", ".join(problems) if problems else "ok"
            print(f"scan: chain {index} {domain} {chain['length']} flops, {status}")
            faults += bool(problems)
            chained += chain["length"]
            table.write(f"{index}\t{chain['length']}\t{chain['inversions']}\t{domain}\t{chain['end']}\n")
    with open(options.header, "w") as header:
        header.write(f"`define SCAN_CHAINS {len(chains)}\n")
    own = sum(chain["own"] for chain in chains.values())
    print(f"scan: {len(chains)} chains, {chained} flops in chains, {flops} scan flops of {module.name}'s own, "
          f"longest {max(chain['length'] for chain in chains.values())}")
    if own != flops:
        print(f"FAIL chains hold {own} of the level's own {flops} scan flops")
        faults += 1
    if faults:
        print(f"FAIL {faults} chain faults")
        sys.exit(1)
    print("scan: every chain within the limit and in one domain")


def read_bits(path, chains):
    sent = {}
    seen = {}
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^(sent|seen) (\d+) ([01]+)$", line)
        if match:
            (sent if match.group(1) == "sent" else seen)[int(match.group(2))] = match.group(3)
        elif line.startswith("scan shift done"):
            finished = True
    if not finished:
        netlist.fail(f"{path}: the shift did not finish")
    missing = [index for index in chains if index not in sent or index not in seen]
    if missing:
        netlist.fail(f"{path}: no bits of chains {missing[:8]}")
    return sent, seen


def command_compare(options):
    chains = {}
    try:
        for line in open(options.chains).read().splitlines()[1:]:
            index, length, inversions, domain, end = line.split("\t")
            chains[int(index)] = (int(length), int(inversions), domain)
    except (OSError, ValueError) as error:
        netlist.fail(f"cannot read {options.chains}: {error}")
    sent, seen = read_bits(options.log, chains)
    faults = 0
    for index in sorted(chains):
        length, inversions, domain = chains[index]
        into, out = sent[index], seen[index]
        cycles = len(into)
        if cycles - length < 64:
            netlist.fail(f"chain {index}: {cycles} shift cycles leave too few bits past its {length} flops")
        flip = inversions % 2
        good = all(int(out[cycle]) ^ flip == int(into[cycle - length]) for cycle in range(length, cycles))
        measured = "none"
        for delay in range(1, cycles - 32):
            for polarity in (0, 1):
                if all(int(out[cycle]) ^ polarity == int(into[cycle - delay]) for cycle in range(delay, cycles)):
                    measured = f"{delay}{' cycles, inverted' if polarity else ' cycles'}"
                    break
            if measured != "none":
                break
        print(f"scan: chain {index} {domain} {length} flops, pattern arrives after {measured}, "
              f"{'ok' if good else 'FAIL'}")
        faults += not good
    if faults:
        print(f"FAIL {faults} of {len(chains)} chains did not shift their pattern")
        sys.exit(1)
    print(f"scan: all {len(chains)} chains shifted their pattern")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--netlist", required=True)
    trace_command.add_argument("--slice-netlist")
    trace_command.add_argument("--limit", type=int, default=500)
    trace_command.add_argument("--out", required=True)
    trace_command.add_argument("--header", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--chains", required=True)
    compare_command.add_argument("--log", required=True)
    options = parser.parse_args()
    {"trace": command_trace, "compare": command_compare}[options.command](options)


if __name__ == "__main__":
    main()
