# ---------------------------------------------------------------------
# aligned_points.py  Rectification points of the aligned-row ECO
# ---------------------------------------------------------------------
# Read by flow/common/eco_points.py, which calls each function of ROUNDS
# on the routed base lane as edited by the rounds before it. A point
# either moves the loads of a routed net to a new net, or gives a
# register's data input its function in the patched lane. New nets are
# the ports of the patched lane's kept modules (rtl/lane_align.sv),
# built from its netlist. Names are the RTL's.

from eco_netlist import Unsupported, is_leaf, is_output

ENTRIES = 6

# Registers that each low-bit module's sum reaches in the prefix sum
SUM_REGISTERS = {"u_low_a": ("offsets_a",), "u_low_b": ("offsets_b", "running")}
F_LOW = 1
F_LEAD_BYTES = 47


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


def redirect(points, net, target, keep, inverted=False, cache=None):
    """Every load of a routed net takes the target in its own polarity,
    through the inverters and buffers behind the net, except a cell whose
    output reaches only the registers in keep. Those hold the base value,
    such as a register's hold path."""
    netlist = points.session.netlist
    cache = {} if cache is None else cache
    for load, pin in list(netlist.loads.get(net.value, [])):
        cell = netlist.cells[load][0]
        if is_leaf(cell):
            continue
        if cell.startswith(("INV", "BUF")):
            redirect(points, points.pin(load, "Y"), target, keep, inverted ^ cell.startswith("INV"), cache)
            continue
        reached = {name for name, pin_name in endpoints(points, load, cache) if pin_name == "D"}
        if reached and reached <= keep:
            continue
        points.rewire_cell(load, pin, points.new(target, inverted))


def redirect_halves(points, net, target, inverted=False):
    """A cell that reads both inputs of the two-input AND or NAND driving
    the net, in one AND group, takes the target on both pins: synthesis
    shares the two halves of the head's AND-OR that way."""
    netlist = points.session.netlist
    cell, pins = netlist.cells[points.driver(net)]
    if not cell.startswith(("AND2", "NAND2")):
        return
    halves = (pins["A"], pins["B"])
    polarity = inverted ^ cell.startswith("NAND")
    readers = {}
    for half in halves:
        for load, pin in netlist.loads.get(half, []):
            readers.setdefault(load, []).append(pin)
    for load, load_pins in readers.items():
        load_cell = netlist.cells[load][0]
        if len(load_pins) != 2 or load == points.driver(net):
            continue
        if not load_cell.startswith(("AO", "AND")) or load_pins[0][0] != load_pins[1][0]:
            raise ValueError(f"{load} ({load_cell}) reads both halves of {net.value} outside an AND group")
        for pin in load_pins:
            points.rewire_cell(load, pin, points.new(target, polarity))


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


# =====================================================================
# Rounds
# =====================================================================
def operands_and_row_ends(points):
    """Round 1: the set low bits of the offsets path's adders, the row-end
    registers, and the head's lead-byte bit 0 from the low address bit."""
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

    # The entries hold the row-end flag in the lead-byte count's bit 0,
    # which equals the low address bit 0
    points.part("lead-byte bit at the head")
    for index in range(ENTRIES):
        entry = f"u_span_queue.g_entry[{index}].stored"
        points.move(points.output(f"{entry}[{F_LEAD_BYTES}]"), points.output(f"{entry}[{F_LOW}]"))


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
        points.rewire_data(f"u_span_queue.g_entry[{index}].stored[{F_LEAD_BYTES}]")

    # The scheduler's new registers take their data inputs in round 3,
    # on the control nets as changed here
    points.part("scheduler pads")
    for name in ("u_bank_scheduler.phase[0]", "u_bank_scheduler.phase[1]", "u_bank_scheduler.span_row_end"):
        points.later(name)
    span_state = {f"u_bank_scheduler.span_bytes[{bit}]" for bit in range(5)} | {"u_bank_scheduler.span_last"}
    padded = points.port("u_bank_scheduler.u_span_pad", "bytes")
    for bit in range(5):
        redirect(points, points.output(f"u_bank_scheduler.span_bytes[{bit}]"), padded[bit], span_state,
                 inverted=True)
    limits = {f"u_bank_scheduler.first_high[{bit}]" for bit in range(4)}
    redirect(points, points.output("u_bank_scheduler.span_last"),
             points.port("u_bank_scheduler.u_span_pad", "last")[0], span_state | limits, inverted=True)
    head = points.port("u_bank_scheduler.u_head_pad", "head_bytes")
    head_padded = points.port("u_bank_scheduler.u_head_pad", "bytes")
    for bit in range(5):
        for net, inverted in primary(points, head[bit]):
            redirect(points, net, head_padded[bit], span_state, inverted)
            redirect_halves(points, net, head_padded[bit], inverted)


def scheduler_registers(points):
    """Round 3: the pad piece's load, the chunk's read flag and the new
    registers of the scheduler."""
    points.part("scheduler pads")
    for bit in range(5):
        points.rewire_data(f"u_bank_scheduler.span_bytes[{bit}]")
    points.rewire_data("u_bank_scheduler.span_last")
    points.rewire_data("u_bank_scheduler.chunk_first")
    for name in ("u_bank_scheduler.phase[0]", "u_bank_scheduler.phase[1]", "u_bank_scheduler.span_row_end"):
        points.rewire_data(name)


ROUNDS = [operands_and_row_ends, pads, scheduler_registers]
