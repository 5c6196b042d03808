# -----------------------------------------------------------------------------
# join_spef.py: lane port nets joined to the top's nets
# -----------------------------------------------------------------------------
import argparse
import sys

UNIT_KEYS = ("*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DESIGN_FLOW")


class SpefError(Exception):
    pass


def under_slash(name, divider):
    if divider == "/":
        return name
    return name.replace("/", "\\/").replace(divider, "/")


# ==============================================================================
# Reading
# ==============================================================================

class Net:
    def __init__(self, header, line_number):
        words = header.split()
        if len(words) != 3:
            raise SpefError("line %d: unreadable D_NET line %r" % (line_number, header))
        self.name, self.total = words[1], words[2]
        self.line_number = line_number
        self.lines = [header]
        self.sections = {"*CONN": [], "*CAP": [], "*RES": []}

    def parse(self):
        section = None
        for line in self.lines[1:]:
            words = line.split()
            if not words:
                continue
            if words[0] in self.sections:
                section = words[0]
            elif words[0] == "*END":
                return
            elif (section == "*CONN" and words[0] in ("*I", "*P")) or (section and words[0].isdigit()):
                self.sections[section].append(words)
            else:
                raise SpefError("net %s at line %d: unreadable line %r" % (self.name, self.line_number, line))
        raise SpefError("net %s at line %d has no *END" % (self.name, self.line_number))


def read_spef(path, on_header, on_net):
    """Header, name map and ports go to on_header, then each D_NET to on_net."""
    header, names, ports = [], {}, []
    part = "header"
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if net is not None:
                net.lines.append(line)
                if line.startswith("*END"):
                    on_net(net)
                    net = None
                continue
            if line.startswith("*D_NET"):
                if part != "nets":
                    if not names:
                        raise SpefError("%s has no name map" % path)
                    on_header(header, names, ports)
                    part = "nets"
                net = Net(line, number)
            elif line.startswith("*NAME_MAP"):
                part = "names"
                header.append(line)
            elif line.startswith("*PORTS"):
                part = "ports"
                ports.append(line)
            elif part == "header":
                header.append(line)
            elif part == "names" and line.strip():
                index, _, name = line.strip().partition(" ")
                if not index.startswith("*") or not name:
                    raise SpefError("%s line %d: unreadable name map entry %r" % (path, number, line))
                names[index] = name
            elif part == "ports":
                ports.append(line)
            elif line.strip():
                raise SpefError("%s line %d: unexpected %r" % (path, number, line))
    if net is not None:
        raise SpefError("%s: net %s at line %d has no *END" % (path, net.name, net.line_number))
    if part != "nets":
        raise SpefError("%s has no D_NET" % path)


def header_values(header, path):
    values = {}
    for line in header:
        words = line.split(None, 1)
        if words and words[0].startswith("*"):
            values[words[0]] = words[1].strip() if len(words) > 1 else ""
    for key in ("*DIVIDER",) + UNIT_KEYS:
        if key not in values:
            raise SpefError("%s has no %s line" % (path, key))
    return values


# ==============================================================================
# Lane segments
# ==============================================================================

class LaneSegment:
    """A lane port net, to be written under one lane instance."""

    def __init__(self, net, names, divider, delimiter):
        net.parse()
        self.net = net
        self.delimiter = delimiter
        self.net_name = names.get(net.name, net.name)
        ports = [words for words in net.sections["*CONN"] if words[0] == "*P"]
        if len(ports) != 1:
            raise SpefError("lane net %s at line %d has %d ports" % (self.net_name, net.line_number, len(ports)))
        self.port = ports[0][1]
        self.pins = [words for words in net.sections["*CONN"] if words[0] == "*I"]
        if len(self.pins) + 1 != len(net.sections["*CONN"]):
            raise SpefError("lane net %s at line %d: unreadable *CONN entry" % (self.net_name, net.line_number))
        self.names = names
        self.divider = divider
        self.own = {self.port} | {words[1] for words in self.pins}
        self.highest_node = 0
        for words in net.sections["*CAP"] + net.sections["*RES"]:
            for node in words[1:-1]:
                head, _, tail = node.rpartition(delimiter)
                if head == net.name and tail.isdigit():
                    self.highest_node = max(self.highest_node, int(tail))

    def is_own(self, node):
        head, _, tail = node.rpartition(self.delimiter)
        return node in self.own or (head == self.net.name and tail.isdigit())

    def full_name(self, node, instance, port_node):
        if node == self.port:
            return port_node
        head, delimiter, tail = node.rpartition(self.delimiter)
        if not delimiter:
            raise SpefError("lane net %s: node %s is neither a pin nor a subnode" % (self.net_name, node))
        return "%s/%s%s%s" % (instance, under_slash(self.names.get(head, head), self.divider), delimiter, tail)

    def lines(self, instance, port_node, cap_id, res_id):
        """Connections, capacitors and resistors of this segment under instance.

        The lane's coupling capacitors are written grounded on this net's own
        node. Read at the top, sta keeps a coupling capacitor only on a node of
        the net named by the D_NET, so it would drop those of every lane node.
        """
        def name(node):
            return self.full_name(node, instance, port_node)

        connections = ["*I %s %s\n" % (name(words[1]), " ".join(words[2:])) for words in self.pins]
        capacitors = []
        for words in self.net.sections["*CAP"]:
            if len(words) not in (3, 4):
                raise SpefError("lane net %s: unreadable capacitor %s" % (self.net_name, " ".join(words)))
            nodes = [node for node in words[1:-1] if self.is_own(node)]
            if not nodes:
                raise SpefError("lane net %s: capacitor %s touches none of its nodes" % (self.net_name, words[0]))
            for node in nodes:
                cap_id += 1
                capacitors.append("%d %s %s\n" % (cap_id, name(node), words[-1]))
        resistors = []
        for words in self.net.sections["*RES"]:
            if len(words) != 4 or not all(self.is_own(node) for node in words[1:3]):
                raise SpefError("lane net %s: unreadable resistor %s" % (self.net_name, " ".join(words)))
            res_id += 1
            resistors.append("%d %s %s %s\n" % (res_id, name(words[1]), name(words[2]), words[3]))
        return connections, capacitors, resistors


# ==============================================================================
# Joining
# ==============================================================================

def section_lines(net, section):
    return ["%s\n" % " ".join(words) for words in net.sections[section]]


def write_joined(output, net, total, connections, capacitors, resistors):
    output.write("*D_NET %s %.6g\n*CONN\n" % (net, total))
    output.writelines(connections)
    output.write("*CAP\n")
    output.writelines(capacitors)
    output.write("*RES\n")
    output.writelines(resistors)
    output.write("*END\n\n")


def main():
    parser = argparse.ArgumentParser(description="Join each lane port net to the top net on its pin.")
    parser.add_argument("top", help="SPEF of the top level")
    parser.add_argument("lane", help="SPEF of the lane")
    parser.add_argument("top_output", help="top SPEF with the lane port nets joined")
    parser.add_argument("lane_output", help="lane SPEF without its port nets")
    parser.add_argument("--cell", default="cpr_lane", help="cell of the lane instances")
    arguments = parser.parse_args()

    # Lane port nets kept aside, the rest copied for the reads with -path
    lane = {}
    port_nets = []
    with open(arguments.lane_output, "w") as output:
        def lane_header(header, names, ports):
            lane.update(values=header_values(header, arguments.lane), names=names)
            output.writelines(header)
            output.writelines("%s %s\n" % item for item in names.items())
            output.write("\n")
            output.writelines(ports)

        def lane_net(net):
            if any(line.startswith("*P ") for line in net.lines):
                port_nets.append(net)
            else:
                output.writelines(net.lines)

        read_spef(arguments.lane, lane_header, lane_net)
    delimiter = lane["values"]["*DELIMITER"]
    segments = {}
    for net in port_nets:
        segment = LaneSegment(net, lane["names"], lane["values"]["*DIVIDER"], delimiter)
        if segment.port in segments:
            raise SpefError("lane port %s is on two nets" % segment.port)
        segments[segment.port] = segment

    # Top nets, each on a lane pin extended by that lane's segment
    top_names = {}
    lane_instances = set()
    joined = set()
    counts = {"nets": 0, "open": 0}
    with open(arguments.top_output, "w") as output:
        # The top's flat names hold slashes under another divider. They are
        # written escaped under '/', the divider that the lane paths need, and
        # so are the lane's names.
        def top_header(header, names, ports):
            values = header_values(header, arguments.top)
            for key in UNIT_KEYS:
                if values[key] != lane["values"][key]:
                    raise SpefError("%s differs: %s in the top, %s in the lane"
                                    % (key, values[key], lane["values"][key]))
            for line in header:
                output.write("*DIVIDER /\n" if line.startswith("*DIVIDER") else line)
            for index, name in names.items():
                name = under_slash(name, values["*DIVIDER"])
                top_names[index] = name
                output.write("%s %s\n" % (index, name))
            output.write("\n")
            output.writelines(ports)

        def top_net(net):
            lane_pins = []
            for line in net.lines:
                words = line.split()
                if words and words[0] == "*I" and "*D" in words[:-1] \
                        and words[words.index("*D") + 1] == arguments.cell:
                    lane_pins.append(words[1])
            if not lane_pins:
                output.writelines(net.lines)
                return
            net.parse()
            counts["nets"] += 1
            total = float(net.total)
            connections = section_lines(net, "*CONN")
            capacitors = section_lines(net, "*CAP")
            resistors = section_lines(net, "*RES")
            for pin in lane_pins:
                instance_index, _, port = pin.rpartition(delimiter)
                instance = top_names.get(instance_index, instance_index)
                segment = segments.get(port)
                if segment is None:
                    raise SpefError("top net %s: the lane SPEF has no net on port %s"
                                    % (top_names.get(net.name, net.name), port))
                if (instance, port) in joined:
                    raise SpefError("%s%s%s is on more than one top net" % (instance, delimiter, port))
                joined.add((instance, port))
                lane_instances.add(instance)
                extra = segment.lines(instance, pin, len(capacitors), len(resistors))
                connections += extra[0]
                capacitors += extra[1]
                resistors += extra[2]
                total += float(segment.net.total)
            write_joined(output, net.name, total, connections, capacitors, resistors)

        read_spef(arguments.top, top_header, top_net)
        if not lane_instances:
            raise SpefError("no %s instance on a net of %s" % (arguments.cell, arguments.top))

        # A lane port that the top leaves open ends its net inside the lane, so
        # its node becomes one more subnode of the lane net.
        for instance in sorted(lane_instances):
            for port, segment in sorted(segments.items()):
                if (instance, port) in joined:
                    continue
                counts["open"] += 1
                lane_net = "%s/%s" % (instance, under_slash(segment.net_name, segment.divider))
                port_node = "%s%s%d" % (lane_net, delimiter, segment.highest_node + 1)
                extra = segment.lines(instance, port_node, 0, 0)
                write_joined(output, lane_net, float(segment.net.total), *extra)

    print("join_spef: %d lane instances, %d lane pins joined on %d top nets, %d open lane ports"
          % (len(lane_instances), len(joined), counts["nets"], counts["open"]))


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError, ValueError) as error:
        sys.exit("join_spef: %s" % error)
