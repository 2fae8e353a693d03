import argparse

from chains import Tracer, read_cells, read_netlist


def arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with scan chains broken.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--swap", type=int, metavar="CHAIN", help="swap the SI nets of two flops of the chain")
    parser.add_argument("--enable", type=int, metavar="CHAIN", help="tie the SE of one flop of the chain low")
    parser.add_argument("--edge", type=int, metavar="CHAIN", help="make one flop of the chain a falling-edge flop")
    return parser.parse_args()


def main():
    options = arguments()
    netlist = read_netlist(options.netlist)
    tracer = Tracer(netlist, read_cells(options.models))
    text = netlist.text
    edits = []
    for fault in ("swap", "enable", "edge"):
        index = getattr(options, fault)
        if index is None:
            continue
        chain = tracer.trace(index)
        if chain.error is not None:
            raise SystemExit(f"chain {index} is already broken: {chain.error}")
        length = len(chain.flops)

        # The swap cuts the half of the chain between the two flops out into a loop. A flop
        # with SE low takes D in shift. A falling-edge flop passes its bit on half a cycle
        # early, so the chain is one cycle shorter than it looks.
        if fault == "swap":
            first, second = chain.flops[length // 4], chain.flops[3 * length // 4]
            first_span, second_span = first.pins["SI"][1], second.pins["SI"][1]
            edits += [(first_span, text[slice(*second_span)]), (second_span, text[slice(*first_span)])]
            described = f"SI of {first.name} and {second.name} swapped"
        elif fault == "enable":
            flop = chain.flops[length // 2]
            edits.append((flop.pins["SE"][1], "1'b0"))
            described = f"SE of {flop.name} tied low"
        else:
            flop = chain.flops[length // 2]
            edits.append((flop.cell_span, flop.cell.replace("SDFH", "SDFL")))
            described = f"{flop.name} made a falling-edge flop"
        print(f"scan: chain {index} of {length} flops, {described}")

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(options.output, "w") as output:
        output.write(text)
    print(f"scan: broken netlist {options.output}")


if __name__ == "__main__":
    main()
