#!/usr/bin/env python3
import collections
import json
import re
import sys

USAGE = """usage:
  probe.py generate <netlist json> <yosys log> <output folder>
  probe.py compare <probe.map> <netlist trace> <rtl trace>

The generated probe_netlist.sv and probe_rtl.sv are bound into paff_top and
take +probe_file=<trace>, +probe_from=<ns> and +probe_to=<ns>."""

# yosys names of its own, memory words and the i/o cell registers have no rtl twin
AUTOMATIC = re.compile(r"\$|\.\d|\.bit_register\[|_TRELLIS_|_LUT4_|_LUT2_|_CCU2C_|_DP16KD_|_MULT18X18D_|_ODDRX1F_|_EHXPLLL_")
CLOCKS = ["core_clk", "memory_clk", "usb_clkout", "video0_pclk", "video1_pclk", "video2_pclk", "clk_25m"]
PERIOD = 1024


def source_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        # unpacked arrays come out of memory mapping under names of their own
        if net.get("hide_name") or AUTOMATIC.search(name) or "[" in name.rsplit(".", 1)[-1]:
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                position = offset + (width - 1 - index if upto else index)
                names[bit].append((name, position, width, offset, upto))
    return names


# the fsm pass recodes these, so their values differ from the rtl by design
def recoded_registers(log_path):
    found = set()
    with open(log_path) as log:
        for line in log:
            match = re.match(r"Found FSM state register paff_top\.(\S+)\.$", line.strip())
            if match:
                found.add(match.group(1))
    return found


def generate(json_path, log_path, out):
    module = json.load(open(json_path))["modules"]["paff_top"]
    names = source_names(module)
    recoded = recoded_registers(log_path)

    clock_names = {}
    for bit, entries in names.items():
        for name, _, width, _, _ in entries:
            if name in CLOCKS and width == 1:
                clock_names[bit] = name

    # one source name per flip-flop output, the shallowest one
    registers = collections.defaultdict(list)
    skipped = collections.Counter()
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        clock = clock_names.get(cell["connections"]["CLK"][0])
        if clock is None:
            skipped["clock"] += 1
            continue
        q = cell["connections"]["Q"][0]
        candidates = [entry for entry in names.get(q, []) if entry[0] not in recoded]
        if not candidates:
            skipped["unnamed" if not names.get(q) else "recoded"] += 1
            continue
        name, position, width, offset, upto = min(candidates, key=lambda e: (e[0].count("."), len(e[0]), e[0]))
        group = name.rsplit(".", 1)[0] if "." in name else "top"
        registers[(clock, group)].append((name, position, width, offset, upto))

    signals = {}
    for entries in registers.values():
        for name, _, width, offset, upto in entries:
            signals[name] = (width, offset, upto)
    order = sorted(signals)
    index = {name: n for n, name in enumerate(order)}

    groups = sorted(registers)
    with open(f"{out}/probe.map", "w") as map_file:
        for number, key in enumerate(groups):
            bits = sorted(set(registers[key]), key=lambda e: (e[0], e[1]))
            registers[key] = bits
            map_file.write(f"group {number} {key[0]} {key[1]} {len(bits)}\n")
            for bit_number, (name, position, _, _, _) in enumerate(reversed(bits)):
                map_file.write(f"bit {number} {bit_number} {name} {position}\n")

    for variant in ("netlist", "rtl"):
        lines = [
            "module paff_probe;",
            "",
            "    integer file;",
            "    longint from_time;",
            "    longint to_time;",
            "    string  file_name;",
            "",
            "    initial begin",
            '        if (!$value$plusargs("probe_file=%s", file_name)) file_name = "probe.txt";',
            '        if (!$value$plusargs("probe_from=%d", from_time)) from_time = -1;',
            '        if (!$value$plusargs("probe_to=%d", to_time)) to_time = -1;',
            '        file = $fopen(file_name, "w");',
            "    end",
            "",
        ]

        # the stream operator flattens packed and unpacked rtl types alike
        for name in order:
            width = signals[name][0]
            if variant == "netlist":
                reference = f"{width}'(paff_top.\\{name} )"
            else:
                reference = f"{{>>{{paff_top.{name}}}}}"
            lines.append(f"    wire [{width - 1}:0] s{index[name]} = {reference};")
        lines.append("")

        # one vector and one folded hash per instance and clock
        for number, key in enumerate(groups):
            parts = []
            for name, position, width, offset, upto in registers[key]:
                local = (width - 1 - (position - offset)) if upto else position - offset
                parts.append(f"s{index[name]}[{local}]")
            width = len(parts)
            lines.append(f"    wire [{width - 1}:0] g{number} = {{{', '.join(parts)}}};")
            chunks = []
            for chunk in range(0, width, 64):
                piece = f"64'(g{number}[{min(width, chunk + 64) - 1}:{chunk}])"
                rotate = (chunk // 64 * 7) % 64
                if rotate:
                    piece = f"(({piece} << {rotate}) | ({piece} >> {64 - rotate}))"
                chunks.append(piece)
            lines.append(f"    wire [63:0] f{number} = {' ^ '.join(chunks)};")
            lines.append(f"    logic [63:0] h{number} = 64'h0;")
        lines.append("")

        for clock in CLOCKS:
            members = [number for number, key in enumerate(groups) if key[0] == clock]
            if not members:
                continue
            lines.append(f"    longint edges_{clock} = 0;")
            lines.append("")
            lines.append(f"    always @(posedge paff_top.{clock}) begin")
            lines.append(f"        edges_{clock} = edges_{clock} + 1;")
            for number in members:
                lines.append(f"        h{number} = (h{number} * 64'h100000001b3) ^ f{number};")
            lines.append(f"        if (edges_{clock} % {PERIOD} == 0) begin")
            for number in members:
                lines.append(f'            $fwrite(file, "H {clock} %0d %0t {number} %h\\n", edges_{clock}, $time, h{number});')
                lines.append(f"            h{number} = 64'h0;")
            lines.append("        end")
            lines.append("        if (from_time >= 0 && $time >= from_time && $time <= to_time) begin")
            for number in members:
                lines.append(f'            $fwrite(file, "D {clock} %0d %0t {number} %h\\n", edges_{clock}, $time, g{number});')
            lines.append("        end")
            lines.append("    end")
            lines.append("")
        lines += ["    final $fclose(file);", "", "endmodule", "", "bind paff_top paff_probe probe ();"]
        with open(f"{out}/probe_{variant}.sv", "w") as probe:
            probe.write("\n".join(lines) + "\n")

    total = sum(len(entries) for entries in registers.values())
    print(f"{total} register bits in {len(groups)} groups, {len(order)} names, left out {dict(skipped)}")


def load_trace(path):
    hashes = {}
    dumps = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] not in ("H", "D"):
            sys.exit(f"{path}:{number}: not a probe line")
        key = (fields[1], int(fields[2]), int(fields[4]))
        value = (int(fields[3]), fields[5])
        (hashes if fields[0] == "H" else dumps)[key] = value
    return hashes, dumps


def compare(map_path, netlist_path, rtl_path):
    groups = {}
    bits = collections.defaultdict(dict)
    for line in open(map_path):
        fields = line.split()
        if fields[0] == "group":
            groups[int(fields[1])] = (fields[3], int(fields[4]))
        elif fields[0] == "bit":
            bits[int(fields[1])][int(fields[2])] = f"{fields[3]}[{fields[4]}]"

    netlist_hashes, netlist_dumps = load_trace(netlist_path)
    rtl_hashes, rtl_dumps = load_trace(rtl_path)
    common = set(netlist_hashes) & set(rtl_hashes)
    if not common and not set(netlist_dumps) & set(rtl_dumps):
        sys.exit("the traces share no hash period and no dumped edge")

    # the first period holds the start-up values, which differ by design
    print("hash periods that differ after the first one, first period per group:")
    first = {}
    for key in sorted(common, key=lambda k: netlist_hashes[k][0]):
        if key[1] > PERIOD and netlist_hashes[key][1] != rtl_hashes[key][1]:
            first.setdefault((key[0], key[2]), (netlist_hashes[key][0], key[1]))
    for (clock, group), (time, edge) in sorted(first.items(), key=lambda item: item[1]):
        print(f"  {time} ps {clock} edge {edge} {groups[group][0]}")
    print(f"  {len(first)} groups")

    # a bit counts once it was equal and then differs, so registers that
    # are never written keep their start-up difference without being listed
    if netlist_dumps:
        print("bits that differ after being equal in the dumped window:")
        equal = collections.defaultdict(int)
        listed = set()
        shown = 0
        for key in sorted(set(netlist_dumps) & set(rtl_dumps), key=lambda k: (netlist_dumps[k][0], k)):
            group = key[2]
            netlist_value = int(netlist_dumps[key][1], 16)
            rtl_value = int(rtl_dumps[key][1], 16)
            newly = (netlist_value ^ rtl_value) & equal[group]
            for bit in range(groups[group][1]):
                if newly >> bit & 1 and (group, bit) not in listed:
                    listed.add((group, bit))
                    if shown < 60:
                        print(f"  {netlist_dumps[key][0]} ps {key[0]} edge {key[1]} {bits[group][bit]}"
                              f" netlist {netlist_value >> bit & 1} rtl {rtl_value >> bit & 1}")
                        shown += 1
            equal[group] |= ~(netlist_value ^ rtl_value) & ((1 << groups[group][1]) - 1)
        print(f"  {len(listed)} bits")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "generate":
        generate(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        sys.exit(USAGE)
