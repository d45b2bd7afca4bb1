#!/usr/bin/env python3
import argparse
import re
import sys


def module_header(path):
    """name and port declarations of the netlist's first module"""
    text = []
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*[A-Za-z_]\w*\s+\S+\s*\(", line) \
                    and not re.match(r"\s*module\b", line):
                break
            text.append(line)
    source = "".join(text)
    module = re.search(r"\bmodule\s+(\S+)\s*\(", source)
    if not module:
        raise ValueError(f"no module in {path}")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", source, re.M)
    ports = []
    for direction, width, names in declarations:
        for name in names.split(","):
            ports.append((direction, re.sub(r"\s+", "", width or ""), name.strip()))
    if not ports:
        raise ValueError(f"no ports declared in {path}")
    return module.group(1), ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        cell, ports = module_header(arguments.netlist)
        with open(arguments.sdc) as handle:
            constraints = handle.read().replace("\\\n", " ")
    except (OSError, ValueError) as error:
        print(f"PROBE FAIL: {error}")
        return 1

    # one instance of the block with every port taken to the wrapper's own
    lines = [f"module readback_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {cell} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(f"{arguments.out}/wrapper.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # clocks, uncertainty and loads as the model was written with, and every
    # timed port at the clock edge itself
    clocks = re.findall(r"^create_clock .*$", constraints, re.M)
    uncertainty = re.findall(r"^set_clock_uncertainty .*$", constraints, re.M)
    propagated = re.findall(r"^set_propagated_clock .*$", constraints, re.M)

    # the chip's own variation derate, which its timing puts on the model's
    # delay arcs; the block's checks hold it already
    derates = re.findall(r"^set_timing_derate -(?:early|late) [\d.]+\s*$", constraints, re.M)
    loads = re.findall(r"^set_load .*$", constraints, re.M)
    port_clocks = {}
    for kind, clock, port in re.findall(r"^set_(input|output)_delay .*?-clock \[get_clocks \{(\S+)\}\].*"
                                        r"\[get_ports \{(\S+)\}\]\s*$", constraints, re.M):
        port_clocks.setdefault((kind, port), set()).add(clock)
    if not clocks or not port_clocks:
        print(f"PROBE FAIL: no clocks or no port delays in {arguments.sdc}")
        return 1
    several = [port for (kind, port), names in port_clocks.items() if len(names) > 1]
    if several:
        print(f"PROBE FAIL: ports timed against several clocks: {' '.join(several)}")
        return 1
    delays = [f"set_{kind}_delay 0 -clock [get_clocks {{{clock}}}] [get_ports {{{port}}}]"
              for (kind, port), names in sorted(port_clocks.items()) for clock in names]
    with open(f"{arguments.out}/model.sdc", "w") as handle:
        handle.write("\n".join(clocks + uncertainty + propagated + derates + loads + delays) + "\n")
    with open(f"{arguments.out}/ports.sdc", "w") as handle:
        handle.write("\n".join(delays) + "\n")
    with open(f"{arguments.out}/ports.tsv", "w") as handle:
        for (kind, port), names in sorted(port_clocks.items()):
            handle.write(f"{kind}\t{port}\t{next(iter(names))}\n")
    timed = {port for _, port in port_clocks}
    untimed = [name for direction, width, name in ports if not width and name not in timed]
    print(f"probe: {cell}, {len(ports)} port declarations, {len(port_clocks)} timed ports"
          f"{', untimed ' + ' '.join(untimed) if untimed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
