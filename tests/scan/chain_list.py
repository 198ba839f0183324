import re
import sys

PIX_CHAINS = 7
FAB_CHAIN = 7
BALANCE = 0.10

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e)?df")


def read_chains(path):
    chains = []
    with open(path) as lines:
        for line in lines:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                chains.append({"index": int(fields[1]), "clock": fields[2],
                               "count": int(fields[3]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(fields[0].replace("\\", ""))
            else:
                raise ValueError(f"{path}: flop before the first chain line")
    return chains


def read_instances(path):
    with open(path) as netlist:
        text = netlist.read()
    return text, {match.group(2).lstrip("\\"): match.group(1) for match in INSTANCE.finditer(text)}


def check(chain_path, netlist_path):
    errors = []
    chains = read_chains(chain_path)
    _, instances = read_instances(netlist_path)

    # the list: eight chains, seven on the pixel clock and one on the fabric clock
    if [chain["index"] for chain in chains] != list(range(PIX_CHAINS + 1)):
        errors.append(f"chain indices {[chain['index'] for chain in chains]}, expected 0 to {PIX_CHAINS}")
    for chain in chains:
        wanted = "fab_clk" if chain["index"] == FAB_CHAIN else "pix_clk"
        if chain["clock"] != wanted:
            errors.append(f"chain {chain['index']} is on {chain['clock']}, expected {wanted}")
        if chain["count"] != len(chain["flops"]):
            errors.append(f"chain {chain['index']} says {chain['count']} flops and lists {len(chain['flops'])}")
    pix_lengths = [len(chain["flops"]) for chain in chains if chain["clock"] == "pix_clk"]
    spread = 0.0
    if pix_lengths and min(pix_lengths) > 0:
        spread = max(pix_lengths) / min(pix_lengths) - 1
        if spread > BALANCE:
            errors.append(f"pixel chains {min(pix_lengths)} to {max(pix_lengths)} flops, {100 * spread:.1f}% apart")
    else:
        errors.append("no pixel-clock chain, or an empty one")

    # the netlist: every flop a scan flop, each in exactly one chain
    listed = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in listed:
                errors.append(f"{name} is in chains {listed[name]} and {chain['index']}")
            listed[name] = chain["index"]
    # an unused spare flop has its clock, scan input and enable tied low, so it
    # stays off the chains until a change stitches it in
    spare_flops = {name for name, cell in instances.items() if SCAN_FLOP.match(cell) and name.startswith("spare_")}
    scan_flops = {name for name, cell in instances.items() if SCAN_FLOP.match(cell)} - (spare_flops - set(listed))
    plain_flops = {name for name, cell in instances.items() if PLAIN_FLOP.match(cell)}
    missing = sorted(set(listed) - scan_flops)
    unlisted = sorted(scan_flops - set(listed))
    if missing:
        errors.append(f"{len(missing)} listed flops are no scan flop of the netlist, first {missing[0]}")
    if unlisted:
        errors.append(f"{len(unlisted)} scan flops of the netlist are in no chain, first {unlisted[0]}")
    if plain_flops:
        errors.append(f"{len(plain_flops)} flops of the netlist have no scan input, first {sorted(plain_flops)[0]}")

    for chain in chains:
        print(f"list chain {chain['index']} {chain['clock']} {len(chain['flops'])}")
    print(f"list scan flops {len(scan_flops)}, listed {len(listed)}, without scan {len(plain_flops)}, "
          f"spare flops off the chains {len(spare_flops - set(listed))}, pixel chain spread {100 * spread:.1f}%")
    print(" ".join(f"+length{chain['index']}={len(chain['flops'])}" for chain in chains))
    for error in errors:
        print(f"list MISS {error}")
    return 1 if errors else 0


def cut(case_path, chain_path, netlist_path, out_path):
    chains = {chain["index"]: chain for chain in read_chains(chain_path)}
    text, instances = read_instances(netlist_path)
    with open(case_path) as lines:
        edits = [line.split() for line in lines if line.startswith("cut ")]
    if not edits:
        raise ValueError(f"{case_path}: no cut line")
    for _, index, position in edits:
        flop = chains[int(index)]["flops"][int(position) - 1]
        if flop not in instances:
            raise ValueError(f"{flop} is not in {netlist_path}")
        header = re.compile(r"^\s*" + re.escape(instances[flop]) + r"\s+\\?" + re.escape(flop) + r"\s*\(",
                            re.MULTILINE)
        start = header.search(text).end()
        end = text.index(");", start)
        body, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
        if count != 1:
            raise ValueError(f"{flop} has {count} SCD pins")
        text = text[:start] + body + text[end:]
        print(f"cut chain {index} ahead of flop {position}, {flop}: SCD tied low")
    with open(out_path, "w") as netlist:
        netlist.write(text)
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3]))
    if len(sys.argv) == 6 and sys.argv[1] == "cut":
        sys.exit(cut(*sys.argv[2:]))
    sys.exit("usage: chain_list.py check CHAINS NETLIST | cut CASE CHAINS NETLIST OUT")
