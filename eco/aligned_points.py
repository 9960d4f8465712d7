# ---------------------------------------------------------------------
# aligned_points.py  Rectification points of the aligned-row ECO
# ---------------------------------------------------------------------
# Read by flow/common/eco_points.py, which calls each function of ROUNDS
# on the routed base lane as edited by the rounds before it. A point
# either moves the loads of a routed net to a new net, or gives a
# register's data input its function in the patched lane. New nets are
# the ports of the patched lane's kept modules (rtl/lane_align.sv),
# built from its netlist, or cells that the rounds give themselves.
# Names are the RTL's.

from eco_netlist import Unsupported, is_leaf, is_output

ENTRIES = 8

# Registers that each low-bit module's sum reaches in the prefix sum
SUM_REGISTERS = {"u_low_a": ("offsets_a",), "u_low_b": ("offsets_b", "running")}
F_ROW_END = 32


# =====================================================================
# Load selection
# =====================================================================
def endpoints(points, instance, cache):
    """Registers whose data the cell's output reaches through logic."""
    if instance in cache:
        return cache[instance]
    netlist = points.session.netlist
    found, todo, seen = set(), [instance], set()
    while todo:
        name = todo.pop()
        if name in seen:
            continue
        seen.add(name)
        cell, pins = netlist.cells[name]
        for pin, net in pins.items():
            if not is_output(points.session.outputs, cell, pin):
                continue
            for load, load_pin in netlist.loads.get(net, []):
                load_cell = netlist.cells[load][0]
                if is_leaf(load_cell):
                    found.add((points_base(load), load_pin))
                else:
                    todo.append(load)
    cache[instance] = found
    return found


def points_base(instance):
    return instance.split("$")[0]


def redirect(points, net, target, keep, inverted=False, cache=None, skip=frozenset()):
    """Every load of a routed net takes the target in its own polarity,
    through the inverters and buffers behind the net, except a cell whose
    output reaches only the registers in keep, such as a register's hold
    path, and a cell in skip. Those hold the base value."""
    netlist = points.session.netlist
    cache = {} if cache is None else cache
    for load, pin in list(netlist.loads.get(net.value, [])):
        cell = netlist.cells[load][0]
        if is_leaf(cell):
            continue
        if cell.startswith(("INV", "BUF")):
            redirect(points, points.pin(load, "Y"), target, keep, inverted ^ cell.startswith("INV"), cache, skip)
            continue
        if load in skip:
            continue
        reached = {name for name, pin_name in endpoints(points, load, cache) if pin_name == "D"}
        if reached and reached <= keep:
            continue
        points.rewire_cell(load, pin, points.new(target, inverted))


def primary(points, new_net):
    """The routed nets of a new net's function that no inverter or buffer
    drives from another of them, with their polarity."""
    found = points.locate_all(new_net)
    names = {net.value for net, _ in found}
    result = []
    for net, inverted in found:
        cell, pins = points.session.netlist.cells[points.driver(net)]
        if cell.startswith(("INV", "BUF")) and pins.get("A") in names:
            continue
        result.append((net, inverted))
    return result


def redirect_port(points, instance, port_in, port_out):
    """The loads of the routed nets of a kept module's input port take its
    output port, bit by bit."""
    sources = points.port(instance, port_in)
    targets = points.port(instance, port_out)
    for source, target in zip(sources, targets):
        for net, inverted in primary(points, source):
            redirect(points, net, target, set(), inverted)


def reach_side(points, instance, fields, needed):
    """A cell whose outputs depend on the given registers alone, and on
    the needed one among them, such as the span's reach adder."""
    netlist = points.session.netlist
    cell, pins = netlist.cells[instance]
    support = set()
    for pin, net in pins.items():
        if is_output(points.session.outputs, cell, pin):
            support |= {key[1] for key in points.eco.base_simulation.leaves(net)}
    return all(name.startswith(fields) for name in support) and any(name.startswith(needed) for name in support)


def loads_behind(points, net):
    """The cells that read a routed net, through inverters and buffers."""
    netlist = points.session.netlist
    found = set()
    for load, _ in netlist.loads.get(net.value, []):
        cell = netlist.cells[load][0]
        if is_leaf(cell):
            continue
        if cell.startswith(("INV", "BUF")):
            found |= loads_behind(points, points.pin(load, "Y"))
        else:
            found.add(load)
    return found


# =====================================================================
# Hand-built logic
# =====================================================================
# The pads are given cell by cell. The kept modules' own netlists are
# sized for their timing: the head pads came to 198 cells that way.
INPUTS = {"INV": "A", "AND2": "AB", "OR2": "AB", "NAND2": "AB", "NOR2": "AB", "XOR2": "AB", "XNOR2": "AB",
          "AND3": "ABC", "OR3": "ABC", "NAND3": "ABC", "NOR3": "ABC",
          "AO21": ("A1", "A2", "B"), "OA21": ("A1", "A2", "B"), "AOI21": ("A1", "A2", "B"),
          "OAI21": ("A1", "A2", "B"), "AO22": ("A1", "A2", "B1", "B2"), "AOI22": ("A1", "A2", "B1", "B2"),
          "FA": ("A", "B", "CI"), "HA": "AB"}
MASTERS = {"INV": "INVx1", "AND2": "AND2x2", "OR2": "OR2x2", "NAND2": "NAND2xp5", "NOR2": "NOR2xp33",
           "XOR2": "XOR2xp5", "XNOR2": "XNOR2xp5", "AND3": "AND3x1", "OR3": "OR3x1", "NAND3": "NAND3xp33",
           "NOR3": "NOR3xp33", "AO21": "AO21x1", "OA21": "OA21x2", "AOI21": "AOI21xp5", "OAI21": "OAI21xp5",
           "AO22": "AO22x1", "AOI22": "AOI22xp5", "FA": "FAx1", "HA": "HAxp5"}


class Gates:
    """Cells of the points script, each made once for its inputs. A
    signal is a target with a key, and its complement is made on demand
    as one inverter, or found where the signal is itself an inverter."""

    def __init__(self, points):
        self.points = points
        self.made = {}
        self.keys = {}
        self.complements = {}

    def key(self, signal):
        return self.keys[id(signal)]

    def routed(self, net):
        return self.remember(("routed", net.value), net)

    def new(self, net):
        return self.remember(("new", net), self.points.new(net))

    def remember(self, key, target):
        if key not in self.made:
            self.made[key] = target
            self.keys[id(target)] = key
        return self.made[key]

    def gate(self, kind, *inputs):
        key = (kind,) + tuple(self.key(signal) for signal in inputs)
        if key not in self.made:
            pins = dict(zip(INPUTS[kind], inputs))
            target = self.points.cell(f"{MASTERS[kind]}_ASAP7_75t_R", "Y", **pins)
            self.remember(key, target)
            if kind == "INV":
                self.complements[id(target)] = inputs[0]
                self.complements[id(inputs[0])] = target
        return self.made[key]

    def adder(self, kind, *inputs):
        """A full or half adder's inverted carry and inverted sum."""
        key = (kind,) + tuple(self.key(signal) for signal in inputs)
        if key not in self.made:
            pins = dict(zip(INPUTS[kind], inputs))
            carry, total = self.points.cell_outputs(f"{MASTERS[kind]}_ASAP7_75t_R", ("CON", "SN"), **pins)
            self.made[key] = (self.remember(key + ("CON",), carry), self.remember(key + ("SN",), total))
        return self.made[key]

    def inv(self, signal):
        if id(signal) in self.complements:
            return self.complements[id(signal)]
        return self.gate("INV", signal)

    def __getattr__(self, kind):
        upper = kind.upper()
        if upper in INPUTS:
            return lambda *inputs: self.gate(upper, *inputs)
        raise AttributeError(kind)


def move(points, gates, net, target, keep=frozenset(), skip=frozenset(), inverted=False, cache=None):
    """Every load of a routed net takes the target, a signal of the net's
    own polarity, and the loads behind an inverter its complement.
    Cells that reach only the registers in keep, and those in skip,
    hold the base value."""
    netlist = points.session.netlist
    cache = {} if cache is None else cache
    for load, pin in list(netlist.loads.get(net.value, [])):
        cell = netlist.cells[load][0]
        if is_leaf(cell):
            continue
        if cell.startswith(("INV", "BUF")):
            move(points, gates, points.pin(load, "Y"), target, keep, skip, inverted ^ cell.startswith("INV"), cache)
            continue
        if load in skip:
            continue
        reached = {name for name, pin_name in endpoints(points, load, cache) if pin_name == "D"}
        if reached and reached <= keep:
            continue
        points.rewire_cell(load, pin, gates.inv(target) if inverted else target)


def move_function(points, gates, new_net, make, make_inverted):
    """The loads of every routed net of a function take a new signal:
    make gives it from a net of the function, make_inverted gives its
    complement from a net of the complement."""
    for net, inverted in primary(points, new_net):
        signal = gates.routed(net)
        move(points, gates, net, make_inverted(signal) if inverted else make(signal))


def located(points, gates, new_net):
    """A routed signal of a net's function, true polarity."""
    net, inverted = primary(points, new_net)[0]
    signal = gates.routed(net)
    return gates.inv(signal) if inverted else signal


# =====================================================================
# Rounds
# =====================================================================
SCHEDULER = "u_bank_scheduler"
SPAN_BYTES = [f"{SCHEDULER}.span_bytes[{bit}]" for bit in range(5)]
JOINS = 3


def operands_and_row_ends(points):
    """Round 1: the set low bits of the offsets path's adders, the
    configuration bit and the entries' row-end flags."""
    points.part("ALIGN_ROWS")
    points.build(points.new_output("u_config.align_rows"))

    # Row a's bits 1:0 at the pair adder, the running offset's at both
    # adders of the prefix sum
    points.part("rounding in the offsets path")
    for bit in range(2):
        operand = points.port("u_arg_decoder.u_pair_operand", "operand")[bit]
        redirect(points, points.output(f"u_arg_decoder.length_row_a[{bit}]"), operand,
                 {f"u_arg_decoder.pair_length_a[{bit}]"}, inverted=True)
        operand = points.port("u_prefix_sum.u_operand", "operand")[bit]
        redirect(points, points.output(f"u_prefix_sum.running[{bit}]"), operand,
                 {f"u_prefix_sum.running[{bit}]"}, inverted=True)

    points.part("row ends into the entries")
    for index in range(ENTRIES):
        points.build(points.new_output(f"u_span_queue.g_entry[{index}].stored[{F_ROW_END}]"))


def scheduler_state(points, gates):
    """The span state's registers and the new ones, as inverted outputs."""
    state = {name: gates.routed(points.output(f"{SCHEDULER}.{name}"))
             for name in ("span_valid", "span_last")}
    state["bytes"] = [gates.routed(points.output(name)) for name in SPAN_BYTES]
    for name in ("phase[0]", "phase[1]", "span_row_end", "pad_only"):
        state[name] = gates.new(points.new_leaf_pins(f"{SCHEDULER}.{name}")["QN"])
    return state


def span_pad(points):
    """Round 2: the low bits of the offsets, and the padded bytes of the
    span in hand wherever the chunk counts them."""
    points.part("rounding in the offsets path")
    for bit in range(2):
        points.rewire_data(f"u_arg_decoder.pair_sum[{bit}]")
        for name in ("u_low_a", "u_low_b"):
            raw = points.port(f"u_prefix_sum.{name}", "sum")[bit]
            low = points.port(f"u_prefix_sum.{name}", "low")[bit]
            # Where the routed adder folds the sum bit into its registers'
            # input gates, no net carries it, and those inputs are rebuilt
            try:
                nets = primary(points, raw)
            except Unsupported:
                for register in SUM_REGISTERS[name]:
                    points.rewire_data(f"u_prefix_sum.{register}[{bit}]")
                continue
            for net, inverted in nets:
                redirect(points, net, low, set(), inverted)

    # The scheduler's new registers take their data inputs in the last
    # round, on the nets as the rounds before leave them
    points.part("span pad")
    for name in ("phase[0]", "phase[1]", "span_row_end", "pad_only"):
        points.later(f"{SCHEDULER}.{name}")
        points.build(points.new_output(f"{SCHEDULER}.{name}"))
    gates = Gates(points)
    state = scheduler_state(points, gates)
    g = gates
    bytes_n = state["bytes"]
    phase_n = (state["phase[0]"], state["phase[1]"])

    # The pad takes the phase and the bytes to a multiple of 4
    row_end = g.nor2(state["span_last"], state["span_row_end"])
    low_sum = g.xor2(phase_n[0], bytes_n[0])
    low_any = g.nand2(phase_n[0], bytes_n[0])
    high_sum = g.xor2(g.xor2(phase_n[1], bytes_n[1]), low_any)
    pad_n0 = g.nand2(row_end, low_sum)
    pad1 = g.and2(row_end, high_sum)

    # Padded bytes, carries inverted from bit 2 on
    sum0 = g.xor2(bytes_n[0], pad_n0)
    carry1 = g.nor2(bytes_n[0], pad_n0)
    carry_n, sum1_n = g.adder("FA", g.inv(bytes_n[1]), pad1, carry1)
    sums = [sum0, g.inv(sum1_n)]
    for bit in range(2, 4):
        sums.append(g.xor2(bytes_n[bit], carry_n))
        carry_n = g.or2(bytes_n[bit], carry_n)
    sums.append(g.xor2(bytes_n[4], carry_n))
    top = g.nor2(bytes_n[4], carry_n)

    # A spill passes 16 bytes: the piece fills the chunk
    low_none = g.nor3(sums[0], sums[2], sums[3])
    low_some = g.nand2(low_none, sum1_n)
    over_n = g.aoi21(sums[4], low_some, top)
    spill = g.nor2(state["span_valid"], over_n)
    spill_n = g.or2(state["span_valid"], over_n)
    fill_n = [g.nand2(sums[0], spill_n), g.or2(sum1_n, spill), g.nand2(sums[2], spill_n),
              g.nand2(sums[3], spill_n), g.nor2(sums[4], spill)]

    # The reach adder and the register's own hold path keep the real count
    fields = (f"{SCHEDULER}.span_low[", f"{SCHEDULER}.span_bytes[", f"{SCHEDULER}.span_valid")
    for bit in range(5):
        net = points.output(SPAN_BYTES[bit])
        reach = {load for load in loads_behind(points, net)
                 if reach_side(points, load, fields, f"{SCHEDULER}.span_low[")}
        move(points, gates, net, fill_n[bit], set(SPAN_BYTES), reach)

    # A span that spills does not end with its chunk
    points.part("span end")
    move_function(points, gates, points.port(f"{SCHEDULER}.u_end", "ends_in")[0],
                  lambda ends: g.nor2(g.inv(ends), spill), lambda ends_n: g.or2(ends_n, spill))


def head_pads(points):
    """Round 3: the heads' byte sums with their pads, located by their
    sums without them, and the first head's join with the pad piece."""
    points.part("pads of the heads")
    gates = Gates(points)
    g = gates
    state = scheduler_state(points, gates)
    phase_n = (state["phase[0]"], state["phase[1]"])
    phase = (g.inv(phase_n[0]), g.inv(phase_n[1]))
    # Phases 1, 2 and 3, for the refusal tests
    phase_one = g.nor2(phase_n[0], phase[1])
    phase_three = g.nor2(phase_n[0], phase_n[1])

    pads = f"{SCHEDULER}.u_head_pads"
    sums = points.port(pads, "sum_in")
    singles = points.port(pads, "single")
    row_ends = points.port(pads, "row_end")
    refuse = []
    before = None
    padded_all = []
    for head in range(JOINS):
        unpadded = [located(points, gates, sums[6 * head + bit]) for bit in range(6)]
        takes = g.and2(located(points, gates, singles[head]), g.new(row_ends[head]))
        # Pads of the heads before this one, as a count of up to three bits
        if before is None:
            low = unpadded[:2]
        else:
            low0 = g.xor2(unpadded[0], before[0])
            low1 = g.xor2(g.xor2(unpadded[1], before[1]), g.and2(unpadded[0], before[0]))
            low = [low0, low1]
        total0 = g.xnor2(phase_n[0], low[0])
        any0 = g.or2(phase[0], low[0])
        high = g.xor2(g.xnor2(phase_n[1], low[1]), any0)
        pad = [g.and2(takes, total0), g.and2(takes, high)]
        # Pads so far, this one's included
        if before is None:
            count = pad
        else:
            carry_n, sum_n = g.adder("HA", before[0], pad[0])
            carry, sum1 = g.adder("FA", g.inv(before[1]), g.inv(pad[1]), carry_n)
            count = [g.inv(sum_n), sum1]
            if len(before) == 2:
                count.append(carry)
            else:
                count += [g.xor2(before[2], carry), g.and2(before[2], carry)]

        # Padded sum: the routed sum plus every pad so far. The carry is
        # kept in whichever polarity the adders give.
        padded = []
        carry, carry_inverted = None, False
        for bit in range(6):
            operand = count[bit] if bit < len(count) else None
            if carry is None:
                padded.append(g.xor2(unpadded[bit], operand))
                carry = g.and2(unpadded[bit], operand)
            elif operand is None:
                if carry_inverted:
                    carry = g.inv(carry)
                    carry_inverted = False
                padded.append(g.xor2(unpadded[bit], carry))
                carry = g.and2(unpadded[bit], carry)
            elif carry_inverted:
                carry, total = g.adder("FA", g.inv(unpadded[bit]), g.inv(operand), carry)
                padded.append(total)
                carry_inverted = False
            else:
                carry, total_n = g.adder("FA", unpadded[bit], operand, carry)
                padded.append(g.inv(total_n))
                carry_inverted = True
        padded_all.append((unpadded, padded))
        # Refused where the padded sum is 17 to 19 and passes 16 by no
        # more than the pad: phase 3 by any pad, 2 by 2 or 3, 1 by 3
        sixteen = g.and2(padded[4], g.nor3(padded[5], padded[3], padded[2]))
        within = g.ao22(pad[1], g.ao21(phase_one, pad[0], phase[1]), phase_three, pad[0])
        refuse.append(g.and2(sixteen, within))
        before = count
    # The routed sums of the later heads read those of the earlier ones,
    # and the pads are built from them, so the cells that form them keep
    # the sums without the pads.
    later_sums = [net for bit in range(6, 6 * JOINS) for net, _ in primary(points, sums[bit])]
    forming = points.cone(later_sums)
    for head in range(JOINS):
        unpadded, padded = padded_all[head]
        for bit in range(6):
            for net, inverted in primary(points, sums[6 * head + bit]):
                signal = padded[bit]
                move(points, gates, net, g.inv(signal) if inverted else signal, skip=forming)

    # The first head's join, with the pad piece and the refusal
    points.part("joins of the heads")
    first = f"{SCHEDULER}.u_join_first"
    join = located(points, gates, points.port(first, "join_in")[0])
    pad_join_n = g.or2(state["pad_only"], g.inv(join))
    move_function(points, gates, points.port(first, "joined_in")[0],
                  lambda joined: g.aoi21(g.inv(joined), pad_join_n, refuse[0]),
                  lambda joined_n: g.ao21(joined_n, pad_join_n, refuse[0]))


def refused_joins(points):
    """Round 4: the later heads' joins, refused where the pad does not
    fit, on the chain as the padded sums leave it."""
    points.part("joins of the heads")
    gates = Gates(points)
    for head in range(1, JOINS):
        refuse = gates.new(points.port(f"{SCHEDULER}.u_head_pads", "refuse")[head])
        move_function(points, gates, points.port(f"{SCHEDULER}.g_join[{head}].u_refuse", "joined_in")[0],
                      lambda joined: gates.nor2(gates.inv(joined), refuse),
                      lambda joined_n: gates.or2(joined_n, refuse))


def scheduler_registers(points):
    """Round 5: the pad piece's load, the chunk's read flag and the new
    registers of the scheduler."""
    points.part("pad piece load")
    for name in SPAN_BYTES:
        points.rewire_data(name)
    points.part("read flag")
    points.rewire_data(f"{SCHEDULER}.piece_use[0]")
    points.part("phase and pad piece")
    for name in ("phase[0]", "phase[1]", "pad_only", "span_row_end"):
        points.rewire_data(f"{SCHEDULER}.{name}")


ROUNDS = [operands_and_row_ends, span_pad, head_pads, refused_joins, scheduler_registers]
