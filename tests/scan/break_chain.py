# ============================================================================
# break_chain.py : copy of a netlist with one scan chain broken
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist
import scan_chains


def connection(text, instance, pin):
    """Span of one pin's connection text inside an instance statement."""
    start = text.find(f" {netlist.plain(instance)} (")
    if start < 0:
        sys.exit(f"break chain: {instance} not found")
    end = text.index(";", start)
    match = re.compile(rf"\.{pin}\(([^()]*)\)").search(text, start, end)
    if match is None:
        sys.exit(f"break chain: {instance} has no pin {pin}")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--fault", choices=["open", "bypass", "gate", "clock", "deep"], required=True)
    parser.add_argument("--port", default="res_ready", help="input port that clocks the flop of a clock fault")
    parser.add_argument("--source", default="scan_en", help="input port that feeds the buffer chain of a deep fault")
    parser.add_argument("--buffers", type=int, default=40, help="length of the buffer chain of a deep fault")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = scan_chains.Design(netlist.read([arguments.netlist]), cell_models.read_liberty(arguments.liberty),
                                arguments.top)
    flops = design.chain(arguments.chain).flops
    if len(flops) < 3 or any("/" in flop for flop in flops):
        sys.exit(f"break chain: chain {arguments.chain} has no flops of {arguments.top} to break")
    middle = len(flops) // 2
    text = open(arguments.netlist).read()

    # An open SI leaves the rest of the chain unknown. A bypass joins the
    # next flop's SI to this flop's SI net, so the chain still shifts, one
    # flop shorter, and this flop's output goes nowhere. A gate fault ties a
    # clock gate's test pin low, and a clock fault clocks one flop from
    # another input port. A deep fault feeds one flop's SE from --source
    # through a chain of --buffers buffers, longer than any that the flow
    # builds: from the scan enable the chain must still trace and shift,
    # from another port the trace must report the pin.
    if arguments.fault == "open":
        first, last = connection(text, flops[middle], "SI")
        text = text[:first] + text[last:]
        print(f"break chain: SI of {flops[middle]} left open (chain {arguments.chain}, flop {middle})")
    elif arguments.fault == "bypass":
        first, last = connection(text, flops[middle], "SI")
        source = text[first:last]
        first, last = connection(text, flops[middle + 1], "SI")
        text = text[:first] + source + text[last:]
        print(f"break chain: {flops[middle]} bypassed (chain {arguments.chain}, flop {middle})")
    elif arguments.fault == "gate":
        gates = sorted(name for name, instance in design.module.instances.items()
                       if design.cells.get(instance.master) is not None
                       and design.cells[instance.master].gate is not None)
        if not gates:
            sys.exit("break chain: the netlist has no clock gate")
        pin = design.cells[design.master(gates[0])].gate["test"]
        first, last = connection(text, gates[0], pin)
        text = text[:first] + "1'b0" + text[last:]
        print(f"break chain: {gates[0]}/{pin} tied low")
    elif arguments.fault == "deep":
        first, last = connection(text, flops[middle], "SE")
        nets = [f"deep_se_{index}" for index in range(arguments.buffers)]
        text = text[:first] + nets[-1] + text[last:]
        cells = "".join(f" BUFx2_ASAP7_75t_R deep_se_buf_{index} (.A({source}), .Y({net}));\n"
                        for index, (source, net) in enumerate(zip([arguments.source] + nets[:-1], nets)))
        wires = "".join(f" wire {net};\n" for net in nets)
        start = text.index(f"module {arguments.top}")
        header = text.index(";", start) + 1
        end = text.index("endmodule", start)
        text = text[:header] + "\n" + wires + text[header:end] + cells + text[end:]
        print(f"break chain: SE of {flops[middle]} fed from {arguments.source} through {arguments.buffers} buffers")
    else:
        first, last = connection(text, flops[middle], "CLK")
        text = text[:first] + arguments.port + text[last:]
        print(f"break chain: {flops[middle]} clocked from {arguments.port} (chain {arguments.chain}, flop {middle})")
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
