# ---------------------------------------------------------------------
# aligned_points.py  Rectification points of the aligned-row ECO
# ---------------------------------------------------------------------
# Read by flow/common/eco_points.py, which calls each function of ROUNDS
# on the routed base lane as edited by the rounds before it. A point
# either moves the loads of a routed net to a new net, or gives a
# register's data input its function in the patched lane. New nets are
# the ports of the patched lane's kept modules (rtl/lane_align.sv),
# built from its netlist, or cells given here. Names are the RTL's.

SPAN_LENGTH_BITS = 15
ENTRIES = 6
F_LOW = 1
F_LEAD_BYTES = 47




# =====================================================================
# Cells given here
# =====================================================================
# The rounding and padding adders are written out as gates: synthesis
# maps them with an inverter on most inputs, where the routed lane has
# each operand in the polarity that a chain of two-input cells can take.
def prefix(points, gate, first, inputs):
    """gate(first, inputs[0..k-1]) for every k from 1 up, in groups of at
    most four inputs behind the group's first value, so that no value
    passes more than four cells."""
    out, anchor, group = [], first, []
    for value in inputs:
        group.append(value)
        pins = dict(zip("ABCDE", [anchor] + group))
        out.append(points.cell(f"{gate}{len(pins)}x1_ASAP7_75t_R", **pins) if len(pins) > 2
                   else points.cell(f"{gate}2x2_ASAP7_75t_R", **pins))
        if len(group) == 4:
            anchor, group = out[-1], []
    return out


class Signals:
    """The routed nets of one function of the base, in either polarity,
    as the points script finds them, with an inverter where a gate needs
    the polarity that the routed lane lacks."""

    def __init__(self, points, new_net):
        self.points = points
        self.found = points.locate_all(new_net)
        self.cache = {}
        self.read = []

    def get(self, inverted=False):
        if inverted not in self.cache:
            same = [net for net, polarity in self.found if polarity == inverted]
            other = [net for net, polarity in self.found if polarity != inverted]
            self.read.append(same[0] if same else other[0])
            self.cache[inverted] = same[0] if same else self.points.cell("INVx1_ASAP7_75t_R", A=other[0])
        return self.cache[inverted]

    def sources(self, keep):
        """The nets whose loads move. A net that a buffer or an inverter
        drives from another of them follows that one, unless the buffer
        or inverter stays, as a cell that the new logic reads from."""
        names = {net.value for net, _ in self.found}
        result = []
        for net, inverted in self.found:
            driver = self.points.driver(net)
            cell, pins = self.points.session.netlist.cells[driver]
            if cell.startswith(("BUF", "INV")) and pins.get("A") in names and driver not in keep:
                continue
            result.append((net, inverted))
        return result


class Sum:
    """A sum bit, a XOR of two nets, built in the polarity that its loads
    ask for: XOR2, XNOR2 or both."""

    def __init__(self, points, a, b):
        self.points, self.a, self.b = points, a, b
        self.cache = {}

    def get(self, inverted=False):
        if inverted not in self.cache:
            master = "XNOR2x1_ASAP7_75t_R" if inverted else "XOR2x1_ASAP7_75t_R"
            self.cache[inverted] = self.points.cell(master, A=self.a, B=self.b)
        return self.cache[inverted]


class Net:
    """A net built in one polarity, whose complement takes an inverter."""

    def __init__(self, points, net, inverted=False):
        self.points, self.net, self.inverted = points, net, inverted
        self.complement = None

    def get(self, inverted=False):
        if inverted == self.inverted:
            return self.net
        if self.complement is None:
            self.complement = self.points.cell("INVx1_ASAP7_75t_R", A=self.net)
        return self.complement


def padded_fields(points, last, single, two, first_bytes, pad):
    """The entry fields of a span with its row's pad: the last byte moved
    on by the pad, the window count one more where that passes the end of
    a 16-byte window (spill), the single and two-window flags after it,
    and the first window's byte count. Returns the new nets as (last[14],
    single, two inverted, first_bytes[5])."""
    cell = points.cell
    bit = [last[index].get() for index in range(14)]
    # Bits 3:0 plus the pad
    out = [Sum(points, bit[0], pad[0])]
    carry = cell("AND2x2_ASAP7_75t_R", A=bit[0], B=pad[0])
    half = cell("XNOR2x1_ASAP7_75t_R", A=last[1].get(True), B=pad[1])
    out.append(Sum(points, half, carry))
    carry = cell("MAJx2_ASAP7_75t_R", A=bit[1], B=pad[1], C=carry)
    out.append(Sum(points, bit[2], carry))
    carry = cell("AND2x2_ASAP7_75t_R", A=bit[2], B=carry)
    out.append(Sum(points, bit[3], carry))
    spill = cell("AND2x2_ASAP7_75t_R", A=bit[3], B=carry)
    spill_n = cell("NAND2x1_ASAP7_75t_R", A=bit[3], B=carry)
    # Bits 13:4 plus the spill
    window_carry = [spill] + prefix(points, "AND", spill, bit[4:13])
    out += [Sum(points, bit[index], window_carry[index - 4]) for index in range(4, 14)]
    # A single window stays single unless the pad spills; a spill makes it
    # two windows
    padded_single = cell("NOR2x1_ASAP7_75t_R", A=single.get(True), B=spill)
    padded_two_n = cell("AO22x1_ASAP7_75t_R", A1=spill, A2=single.get(True), B1=spill_n, B2=two.get(True))
    # The first window's byte count of a single window grows by the pad,
    # or up to the window's end where the pad spills: by 15 less bits 3:0
    # of the last byte, which is bits 1:0 inverted there, since a spill
    # needs bits 3:0 of 13 or more.
    spilled = cell("AND2x2_ASAP7_75t_R", A=single.get(), B=spill)
    add = [cell("AO22x1_ASAP7_75t_R", A1=spilled, A2=last[index].get(True), B1=padded_single, B2=pad[index])
           for index in range(2)]
    count = [first_bytes[index].get() for index in range(5)]
    bytes_out = [Sum(points, count[0], add[0])]
    carry = cell("AND2x2_ASAP7_75t_R", A=count[0], B=add[0])
    half = cell("XOR2x1_ASAP7_75t_R", A=count[1], B=add[1])
    bytes_out.append(Sum(points, half, carry))
    carry = cell("MAJx2_ASAP7_75t_R", A=count[1], B=add[1], C=carry)
    for index in (2, 3):
        bytes_out.append(Sum(points, count[index], carry))
        carry = cell("AND2x2_ASAP7_75t_R", A=count[index], B=carry)
    # Modulo 32, 16 less the low bits is the count plus 15 less bits 4:0
    # of the last byte, so bit 4 of the last byte enters there too.
    high = cell("AND2x2_ASAP7_75t_R", A=spilled, B=bit[4])
    bytes_out.append(Sum(points, count[4], cell("XOR2x1_ASAP7_75t_R", A=carry, B=high)))
    return out, Net(points, padded_single), Net(points, padded_two_n, True), bytes_out


def rounded_length(points, length, align_n):
    """The row length rounded up to a multiple of 4 while ALIGN_ROWS is
    set: bits 1:0 cleared, bits 16:2 incremented when either was set,
    the carry into each bit an AND of the increment and the bits below."""
    out = [points.cell("AND2x2_ASAP7_75t_R", A=length[bit], B=align_n) for bit in range(2)]
    low = points.cell("NOR2x1_ASAP7_75t_R", A=length[0], B=length[1])
    carry = [points.cell("NOR2x1_ASAP7_75t_R", A=align_n, B=low)]
    carry += prefix(points, "AND", carry[0], length[2:16])
    for bit in range(2, 17):
        out.append(points.cell("XOR2x1_ASAP7_75t_R", A=length[bit], B=carry[bit - 2]))
    return out


# =====================================================================
# Rounds
# =====================================================================
def offsets_and_entries(points):
    """Round 1: the offsets path's rounding, the span lengths with their
    pad, and the entry bits that take the pad."""
    points.part("ALIGN_ROWS")
    align_n = points.new_output("u_config.align_rows")
    points.build(align_n)

    # Row lengths, at the data inputs of the length stage's register
    points.part("row length rounding, two rows")
    for row in ("a", "b"):
        length = [points.data(f"u_arg_decoder.length_row_{row}[{bit}]") for bit in range(17)]
        for bit, net in enumerate(rounded_length(points, length, align_n)):
            points.rewire(f"u_arg_decoder.length_row_{row}[{bit}]", "D", net)

    # Entry fields: every load of the base's fields of a placed span (the
    # entries' write multiplexers and the span handed straight to the
    # scheduler) takes the padded fields. The trail flag stays that of the
    # bytes read, so the cells that form it keep their inputs, as do the
    # cells behind the fields that the new logic reads.
    points.part("row pads and phase")
    for item in range(2):
        for net in points.port(f"u_span_queue.g_item[{item}].u_fields", "pad"):
            points.build(points.new(net))
    points.part("padded entry fields, two spans")
    trail = points.fanin(points.data("u_span_queue.g_entry[0].stored[51]"), "A")
    trail_cone = points.cone([points.fanin(trail, "A1"), points.fanin(trail, "B2")])
    for item in range(2):
        fields = f"u_span_queue.g_item[{item}].u_fields"
        port = {name: points.port(fields, name) for name in
                ("last", "single", "two", "first_bytes", "pad", "padded_last", "padded_single",
                 "padded_two", "padded_first_bytes")}
        last = [Signals(points, net) for net in port["last"]]
        single = Signals(points, port["single"][0])
        two = Signals(points, port["two"][0])
        first_bytes = [Signals(points, net) for net in port["first_bytes"]]
        pad = [points.new(net) for net in port["pad"]]
        padded_last, padded_single, padded_two_n, padded_bytes = padded_fields(
            points, last, single, two, first_bytes, pad)
        read = [net for signals in last + [single, two] + first_bytes for net in signals.read]
        keep = trail_cone | points.cone(read)
        def move(signals, target):
            for net, inverted in signals.sources(keep):
                points.move(net, target.get(inverted), keep)

        for index in range(14):
            move(last[index], padded_last[index])
        move(single, padded_single)
        move(two, padded_two_n)
        for index in range(5):
            move(first_bytes[index], padded_bytes[index])

    # The entries hold the pad in the two low bits of the lead-byte count,
    # which equal functions of the low address bits. Their loads at the
    # head take those functions from the entry's low bits.
    points.part("lead-byte bits at the head")
    for index in range(ENTRIES):
        entry = f"u_span_queue.g_entry[{index}].stored"
        low = [points.output(f"{entry}[{F_LOW + bit}]") for bit in range(2)]
        points.move(points.output(f"{entry}[{F_LEAD_BYTES}]"), low[0])
        points.move(points.output(f"{entry}[{F_LEAD_BYTES + 1}]"),
                    points.cell("XNOR2x1_ASAP7_75t_R", A=low[1], B=low[0]))



def scheduler_and_trail(points):
    """Round 2, on the padded entry fields: the trail flag and the
    scheduler's read limits."""
    # The pad into the entries. The entries' write multiplexers take the
    # patched lane's form, a choice of the first span's value or the
    # second's: the routed lane's form ORs the second span's value in by
    # its own write select, which is the same only while the entry's
    # clock gate is open.
    points.part("pad into the entries")
    for index in range(ENTRIES):
        for bit in (F_LEAD_BYTES, F_LEAD_BYTES + 1):
            points.rewire_data(f"u_span_queue.g_entry[{index}].stored[{bit}]")
    points.part("read limits")
    for bit in range(4):
        points.rewire_data(f"u_bank_scheduler.first_high[{bit}]")
        points.rewire_data(f"u_bank_scheduler.second_high[{bit}]")
    points.rewire_data("u_bank_scheduler.chunk_first")


ROUNDS = [offsets_and_entries, scheduler_and_trail]
