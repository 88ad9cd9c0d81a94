#!/usr/bin/env python3
"""Compare the block's outputs in two dumps of the same bench run, cycle by cycle."""
import argparse
import sys

OUTPUTS = ["scan_out", "tlp_ready", "mesh_req_valid", "mesh_req_target", "mesh_req_opcode", "mesh_req_txnid",
           "mesh_req_addr", "mesh_req_stash_en", "mesh_req_stash_level", "mesh_dat_valid", "mesh_dat_txnid",
           "mesh_dat_data", "mesh_dat_be", "mesh_ack_valid", "mesh_ack_txnid", "mesh_link_up", "apb_prdata",
           "apb_pready", "apb_pslverr"]
CLOCK = "clk_core"

# A field counts only in a cycle whose valid is high; the rest count always
QUALIFIER = {name: valid for prefix, valid in (("mesh_req_", "mesh_req_valid"), ("mesh_dat_", "mesh_dat_valid"),
                                              ("mesh_ack_", "mesh_ack_valid"))
             for name in OUTPUTS if name.startswith(prefix) and name != valid}
QUALIFIER.update({"apb_prdata": "apb_pready", "apb_pslverr": "apb_pready"})


def read(path):
    wanted = OUTPUTS + [CLOCK]
    codes = {}
    changes = {name: [] for name in wanted}
    scope = []
    time = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if scope and scope[-1] == "dut" and fields[4] in wanted:
                    codes[fields[3]] = fields[4]
            elif line.startswith("$enddefinitions"):
                break
        missing = sorted(set(wanted) - set(codes.values()))
        if missing:
            sys.exit(f"port-compare: FAIL {path} has no {', '.join(missing)}")
        for line in stream:
            kind = line[0]
            if kind == "#":
                time = int(line[1:])
                continue
            if kind in "01xz":
                value, code = kind, line[1:].strip()
            elif kind == "b":
                value, code = line[1:].split()
            else:
                continue
            name = codes.get(code)
            if name:
                changes[name].append((time, value))
    return changes


class Sampler:
    def __init__(self, changes):
        self.changes = changes
        self.index = 0
        self.value = None

    def before(self, time):
        while self.index < len(self.changes) and self.changes[self.index][0] < time:
            self.value = self.changes[self.index][1]
            self.index += 1
        return self.value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("revised")
    args = parser.parse_args()
    reference = read(args.reference)
    revised = read(args.revised)
    edges = [time for time, value in reference[CLOCK] if value == "1"]
    if len(edges) < 1000:
        sys.exit(f"port-compare: FAIL only {len(edges)} core edges in {args.reference}")
    samplers = [{name: Sampler(dump[name]) for name in OUTPUTS} for dump in (reference, revised)]
    counted = {}
    idle = {}
    for edge in edges:
        values = [{name: sampler.before(edge) for name, sampler in side.items()} for side in samplers]
        for name in OUTPUTS:
            if values[0][name] == values[1][name]:
                continue
            valid = QUALIFIER.get(name)
            if valid and values[0][valid] != "1" and values[1][valid] != "1":
                idle.setdefault(name, [0, edge])[0] += 1
            else:
                counted.setdefault(name, [0, edge])[0] += 1
    print(f"port-compare: {len(edges)} core cycles, {len(OUTPUTS)} outputs")
    for name, (cycles, first) in sorted(idle.items()):
        print(f"port-compare: {name} differs in {cycles} cycles, each with {QUALIFIER[name]} low (first at {first} ps)")
    for name, (cycles, first) in sorted(counted.items()):
        print(f"port-compare: FAIL {name} differs in {cycles} cycles where it counts (first at {first} ps)")
    if counted:
        sys.exit(1)
    print("port-compare: PASS every output equal in every cycle where it counts")


if __name__ == "__main__":
    main()
