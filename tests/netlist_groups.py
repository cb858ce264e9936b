#!/usr/bin/env python3
import re
import sys

# Icarus finds each SDF instance by scanning every object of the scope that the annotation starts from, so one
# annotation of the flat routed netlist (143,000 cells and as many nets) takes about an hour. The cells are therefore
# moved into group modules of 400 cells, and every group is annotated from its own SDF file in its own scope. Nets
# that leave a group become its ports, connected by position, so the wiring and the cell instances stay as they are.
# The macros stay at the top.
GROUP_SIZE = 400
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
CONSTANT = re.compile(r"^\d+'")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    for match in TOKEN.finditer(text):
        yield match.group(0)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


# one connection: a scalar, a bit of a top port or a constant
def net_name(parts):
    if len(parts) == 4 and parts[1] == "[" and parts[3] == "]":
        return f"{parts[0]}[{parts[2]}]"
    if len(parts) == 1:
        return parts[0]
    raise ValueError(f"unexpected connection {' '.join(parts)}")


# the nets of a macro connection or an assign, without constants
def connection_nets(parts):
    nets = []
    position = 0
    while position < len(parts):
        token = parts[position]
        if position + 3 < len(parts) and parts[position + 1] == "[" and parts[position + 3] == "]":
            nets.append(f"{token}[{parts[position + 2]}]")
            position += 4
            continue
        if token.startswith("\\") or re.match(r"^[A-Za-z_]", token):
            nets.append(token)
        position += 1
    return nets


# inside a group a bit of a top port becomes an escaped scalar
def local_name(net):
    if net.endswith("]") and not net.startswith("\\"):
        return "\\" + net + " "
    if net.startswith("\\"):
        return net + " "
    return net


def cell_outputs(models):
    outputs = {}
    module = None
    with open(models) as source:
        for line in source:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def parse_instance(statement):
    master, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise ValueError(f"unexpected instance {master} {name}")
    pins = []
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise ValueError(f"instance {name}: only named connections are expected")
        pin = body[position + 1]
        end = position + 3
        depth = 1
        while depth:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        pins.append((pin, body[position + 3:end - 1]))
        position = end
    return master, name, pins


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: netlist_groups.py NETLIST CELL_MODELS OUTPUT GROUP_MAP CORE_CLOCK_DEFINE GROUP_DEFINE")
    netlist, models, output_path, map_path, define_path, group_define_path = sys.argv[1:]
    outputs = cell_outputs(models)

    with open(netlist) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    found = list(statements(text))
    header = found[0]
    if header[0] != "module" or found[-1] != ["endmodule"]:
        sys.exit("netlist_groups: expected one module")
    top = header[1]
    declarations = []
    assigns = []
    others = []
    cells = []
    physical = 0
    for statement in found[1:]:
        if statement and statement[0] == "endmodule":
            statement = statement[1:]
        if not statement:
            continue
        if statement[0] in ("input", "output", "inout"):
            declarations.append(statement)
        elif statement[0] == "wire":
            continue
        elif statement[0] == "assign":
            assigns.append(statement)
        elif statement[0] in outputs and STANDARD_CELL.match(statement[0]):
            cell = parse_instance(statement)
            # fillers, decaps and taps have no pins and nothing to simulate
            if cell[2]:
                cells.append(cell)
            else:
                physical += 1
        else:
            others.append(statement)

    # groups in netlist order, and the groups that use each net
    groups = [cells[start:start + GROUP_SIZE] for start in range(0, len(cells), GROUP_SIZE)]
    users = {}
    for index, group in enumerate(groups):
        for master, name, pins in group:
            for pin, parts in pins:
                if parts:
                    users.setdefault(net_name(parts), set()).add(index)

    # nets of the top: its ports, the assigns and the macros
    port_nets = set()
    for statement in declarations:
        width = statement[2:5] if statement[1] == "[" else None
        for name in statement[6 if width else 1:]:
            if name == ",":
                continue
            if width:
                port_nets.update(f"{name}[{bit}]" for bit in range(int(width[2]), int(width[0]) + 1))
            else:
                port_nets.add(name)
    top_nets = set(port_nets)
    for statement in assigns:
        top_nets.update(connection_nets(statement[1:]))
    for statement in others:
        for pin, parts in parse_instance(statement)[2]:
            top_nets.update(connection_nets(parts))

    with open(output_path, "w") as output, open(map_path, "w") as group_map:
        ports_of = []
        aliases = 0
        for index, group in enumerate(groups):
            nets = []
            seen = set()
            driven = set()
            for master, name, pins in group:
                for pin, parts in pins:
                    if not parts:
                        continue
                    net = net_name(parts)
                    if net not in seen:
                        seen.add(net)
                        nets.append(net)
                    if pin in outputs[master]:
                        driven.add(net)
            ports = [net for net in nets if not CONSTANT.match(net) and (len(users[net]) > 1 or net in top_nets)]
            internal = [net for net in nets if not CONSTANT.match(net) and net not in ports]
            ports_of.append(ports)
            output.write(f"module {top}_group_{index} (")
            output.write(", ".join(local_name(net) for net in ports))
            output.write(");\n")
            for net in ports:
                output.write(f" {'output' if net in driven else 'input'} {local_name(net)};\n")
            for net in internal:
                output.write(f" wire {local_name(net)};\n")
            for master, name, pins in group:
                # Icarus joins two inputs of one cell that share a net, and then cannot find the second input's SDF
                # path, so the second input reads the net through an assign of its own.
                connected = set()
                connections = []
                for pin, parts in pins:
                    if not parts:
                        connections.append(f".{pin}()")
                        continue
                    net = local_name(net_name(parts))
                    if net in connected and pin not in outputs[master]:
                        aliases += 1
                        alias = f"shared_input_{aliases}"
                        output.write(f" wire {alias};\n assign {alias} = {net};\n")
                        net = alias
                    connected.add(net)
                    connections.append(f".{pin}({net})")
                output.write(f" {master} {name} ({', '.join(connections)});\n")
                group_map.write(f"{name} group_{index}\n")
            output.write("endmodule\n\n")
        for statement in others:
            group_map.write(f"{statement[1]} top\n")

        # top
        output.write(" ".join(header) + ";\n")
        for statement in declarations:
            output.write(" " + " ".join(statement) + ";\n")
        declared = sorted((set(net for ports in ports_of for net in ports) | top_nets) - port_nets)
        for net in declared:
            output.write(f" wire {local_name(net)};\n")
        for statement in assigns + others:
            output.write(" " + " ".join(statement).replace(" [ ", "[").replace(" ]", "]") + " ;\n")
        for index, ports in enumerate(ports_of):
            connections = ", ".join(net if "[" in net and not net.startswith("\\") else local_name(net) for net in ports)
            output.write(f" {top}_group_{index} group_{index} ({connections});\n")
        output.write("endmodule\n")

    # core clock and annotation calls for the testbench
    with open(define_path) as source:
        define = source.read().split()
    placed = dict((name, index) for index, group in enumerate(groups) for master, name, pins in group)
    path = define[2].split(".")
    if path[0] != "dut" or path[1] not in placed:
        sys.exit(f"netlist_groups: core clock {define[2]} is not a cell of the netlist")
    with open(group_define_path, "w") as output:
        output.write(f"`define CORE_CLOCK dut.group_{placed[path[1]]}.{'.'.join(path[1:])}\n")
        output.write("`define SDF_GROUPS(directory) \\\n  begin \\\n")
        output.write("    $sdf_annotate({directory, \"/top.sdf\"}, dut); \\\n")
        for index in range(len(groups)):
            output.write(f"    $sdf_annotate({{directory, \"/group_{index}.sdf\"}}, dut.group_{index}); \\\n")
        output.write("  end\n")
    print(f"netlist_groups: {len(cells)} cells in {len(groups)} groups, {len(declared)} nets between groups, "
          f"{len(others)} other instances at the top, {physical} cells without pins left out")


if __name__ == "__main__":
    main()
