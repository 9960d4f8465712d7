# ---------------------------------------------------------------------
# aligned_points.py  Rectification points of the aligned-row ECO
# ---------------------------------------------------------------------
# Read by flow/common/eco_points.py, which calls each function of ROUNDS
# on the routed base lane as edited by the rounds before it. A point
# either moves the loads of a routed net to a new net, or gives a
# register's data input its function in the patched lane. New nets are
# the ports of the patched lane's kept modules (rtl/lane_align.sv),
# built from its netlist. Names are the RTL's.

from collections import namedtuple

from eco_netlist import Unsupported, is_leaf, is_output

Net = namedtuple("Net", "value")

ENTRIES = 6

# Registers that each low-bit module's sum reaches in the prefix sum
SUM_REGISTERS = {"u_low_a": ("offsets_a",), "u_low_b": ("offsets_b", "running")}
F_ROW_END = 31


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


# =====================================================================
# Rounds
# =====================================================================
def operands_and_row_ends(points):
    """Round 1: the set low bits of the offsets path's adders and the
    row-end registers."""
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

    points.part("row ends")
    for item in range(2):
        points.build(points.new_output(f"u_span_queue.select_end[{item}]"))


def pads(points):
    """Round 2: the low bits of the offsets, the row-end flag into the
    entries, and the padded byte counts and last flag in the scheduler."""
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

    points.part("row end into the entries")
    for index in range(ENTRIES):
        points.build(points.new_output(f"u_span_queue.g_entry[{index}].stored[{F_ROW_END}]"))

    # The scheduler's new registers take their data inputs in round 5,
    # on the nets as the rounds before leave them
    points.part("span pad")
    for name in ("u_bank_scheduler.phase[0]", "u_bank_scheduler.phase[1]", "u_bank_scheduler.span_row_end"):
        points.later(name)
    span_state = {f"u_bank_scheduler.span_bytes[{bit}]" for bit in range(5)} | {"u_bank_scheduler.span_last"}
    padded = points.port("u_bank_scheduler.u_span_pad", "bytes")
    # The adder of the span's reach, a kept net, reads the real count
    reach_nets = [Net(name) for name in points.session.netlist.drivers
                  if name.lstrip("\\").startswith("u_bank_scheduler.span_reach[")]
    if len(reach_nets) != 5:
        raise Unsupported(f"{len(reach_nets)} nets of u_bank_scheduler.span_reach, not 5")
    reach = points.cone(reach_nets)
    for bit in range(5):
        redirect(points, points.output(f"u_bank_scheduler.span_bytes[{bit}]"), padded[bit], span_state,
                 inverted=True, skip=reach)
    redirect(points, points.output("u_bank_scheduler.span_last"),
             points.port("u_bank_scheduler.u_span_pad", "last")[0], span_state, inverted=True)


def head_pad(points):
    """Round 3: the pad of a head span joined whole in the two spans' byte
    sum, on the net that round 2 gave the span's padded count."""
    points.part("head pad")
    redirect_port(points, "u_bank_scheduler.u_sum_pad", "sum_in", "sum")


def clash_test(points):
    """Round 4: the clash test's distance, which the head span's pad sets
    to none where the two spans' bytes fit 16 and the pad does not. It
    reads the byte sum without the pad, whose loads round 3 moved."""
    points.part("head pad")
    redirect_port(points, "u_bank_scheduler.u_head_pad", "distance_in", "distance")


def scheduler_registers(points):
    """Round 5: the pad piece's load, the chunk's read flag and the new
    registers of the scheduler."""
    points.part("pad piece load")
    for bit in range(5):
        points.rewire_data(f"u_bank_scheduler.span_bytes[{bit}]")
    points.rewire_data("u_bank_scheduler.span_last")
    points.part("read flag")
    points.rewire_data("u_bank_scheduler.chunk_first")
    points.part("phase")
    for name in ("u_bank_scheduler.phase[0]", "u_bank_scheduler.phase[1]"):
        points.rewire_data(name)
    points.part("row end of the span")
    points.rewire_data("u_bank_scheduler.span_row_end")


ROUNDS = [operands_and_row_ends, pads, head_pad, clash_test, scheduler_registers]
