#!/usr/bin/env python3
import sys

MASK32 = 0xFFFFFFFF

REQ_NAMES = {1: "RDOWN", 2: "ITOM", 3: "UPGRADE", 4: "WRITEBACK", 5: "EVICT"}
RSP_NAMES = {0: "COMP_ACK", 1: "RSP_I", 2: "RSP_S", 3: "RSP_DATA_O", 4: "RSP_DATA_S",
             5: "RSP_DATA_I", 6: "RSP_PARTIAL_I", 7: "RSP_WB_PENDING"}
SNP_FWD, SNP_INV = 1, 2
GNT_OWN, GNT_WB_DONE = 1, 2
RSP_I, RSP_S, RSP_DATA_O, RSP_DATA_S, RSP_DATA_I, RSP_PARTIAL_I, RSP_WB_PENDING = 1, 2, 3, 4, 5, 6, 7
DATA_RESPONSES = {RSP_DATA_O, RSP_DATA_S, RSP_DATA_I, RSP_PARTIAL_I}

REGISTERS = {0x000: "ID", 0x004: "CTRL", 0x008: "STATUS", 0x010: "CNT_LINES",
             0x014: "CNT_SNOOPS", 0x018: "CNT_WRITEBACKS", 0x01C: "CNT_ERRORS"}
ID_VALUE = 0x10CA0001


def initial_line(line):
    """Memory contents before any write; the testbench uses the same function."""
    value = 0
    for j in range(16):
        word = ((line & MASK32) * 0x9E3779B1) & MASK32
        word ^= ((line >> 32) << 18) & MASK32
        word ^= (j * 0x85EBCA6B) & MASK32
        value |= ((word + j) & MASK32) << (32 * j)
    return value


def byte_bits(mask, nbytes):
    bits = 0
    for b in range(nbytes):
        if (mask >> b) & 1:
            bits |= 0xFF << (8 * b)
    return bits


class Write:
    """One line's share of an accepted burst."""

    def __init__(self, line, ident, seq):
        self.line = line
        self.ident = ident
        self.seq = seq
        self.mask = 0
        self.data = 0
        self.beats = 0
        self.taken = 0
        self.visible = False

    def apply(self, value):
        bits = byte_bits(self.mask, 64)
        return (value & ~bits) | (self.data & bits)


class Burst:
    def __init__(self, ident, addr, length, size, burst):
        self.ident = ident
        self.addr = addr
        self.beats = length + 1
        self.supported = (size == 5 and burst == 1 and addr % 32 == 0
                          and (addr & 0xFFF) + self.beats * 32 <= 4096)
        self.taken = 0
        self.writes = []


class Line:
    """The line as the home sees it, and the writes still to be shown."""

    def __init__(self, line, memory):
        self.line = line
        self.base = memory
        self.writes = []
        self.state = "I"           # I, S, O, OWN_FILL, OWN_ITOM, OWN_UPGRADE
        self.own = None            # (txn, op) of an ownership request outstanding
        self.leaving = None        # (txn, op) of a write-back or eviction outstanding
        self.snoop = None
        self.ack_wait = False
        self.gave_up = False
        self.unacked = 0
        self.unacked_full = 0
        self.visible_at_grant = 0
        self.shown = 0             # writes shown visible so far
        self.others_at_entry = 0
        self.resident = False
        self.aw_count = 0


class Snoop:
    def __init__(self, ident, op, line, cycle, allowed):
        self.ident = ident
        self.op = op
        self.line = line
        self.cycle = cycle
        self.allowed = allowed
        self.response = None
        self.beats = {}


class Model:
    def __init__(self):
        self.errors = []
        self.cycle = 0
        self.memory = {}
        self.lines = {}
        self.set_count = [0] * 64
        self.seq = 0
        self.bursts_aw = []        # accepted AW in order, waiting for W beats
        self.w_early = []          # W beats ahead of their AW
        self.b_queue = {}          # ID -> bursts waiting for B
        self.id_writes = {}        # ID -> writes not yet shown visible, in AW order
        self.own_txn = {}
        self.wb_txn = {}
        self.ack_txn = {}
        self.snoops = {}
        self.fills = {}
        self.drain = False
        self.counts = {"CNT_LINES": 0, "CNT_SNOOPS": 0, "CNT_WRITEBACKS": 0, "CNT_ERRORS": 0}
        self.last_reads = {}
        self.mem_lines = 0
        self.ended = False
        self.main_reset = False
        self.expected = []

    def expect(self, text):
        self.expected.append(f"EXPECT {self.cycle} {text}")

    # REPORTING
    def error(self, text):
        self.errors.append(f"cycle {self.cycle}: {text}")

    # MEMORY AND LINES
    def mem(self, line):
        return self.memory.get(line, initial_line(line))

    def get(self, line):
        if line not in self.lines:
            self.lines[line] = Line(line, self.mem(line))
        return self.lines[line]

    def others(self, rec):
        return self.set_count[rec.line & 63] - rec.aw_count

    def leaving_possible(self, rec):
        return self.drain or self.others(rec) > rec.others_at_entry

    def show(self, write):
        """Make a write visible, with every earlier write of its line and of its ID."""
        work = [write]
        while work:
            x = work.pop()
            if x.visible:
                continue
            rec = self.lines[x.line]
            while rec.writes and rec.writes[0].seq <= x.seq:
                y = rec.writes.pop(0)
                rec.base = y.apply(rec.base)
                rec.shown += 1
                y.visible = True
                queue = self.id_writes.setdefault(y.ident, [])
                while queue and queue[0].seq <= y.seq:
                    z = queue.pop(0)
                    if not z.visible:
                        work.append(z)

    @staticmethod
    def is_state(rec, value):
        current = rec.base
        if current == value:
            return True
        for write in rec.writes:
            current = write.apply(current)
            if current == value:
                return True
        return False

    def observe(self, rec, value, what):
        self.expect(f"DATA {what} line={rec.line:x} writes={rec.shown} to {rec.shown + len(rec.writes)}")
        current = rec.base
        if current == value:
            return
        for k, write in enumerate(rec.writes):
            current = write.apply(current)
            if current == value:
                self.show(write)
                return
        self.error(f"{what} of line {rec.line:x} matches no state of its {len(rec.writes)} pending writes")

    def set_invalid(self, rec):
        rec.state = "I"
        if rec.unacked > 0:
            rec.resident = True
            rec.others_at_entry = self.others(rec)
        else:
            rec.resident = False

    # AXI
    def aw(self, ident, addr, length, size, burst):
        b = Burst(ident, addr, length, size, burst)
        self.b_queue.setdefault(ident, []).append(b)
        if b.supported:
            for k in range(b.beats):
                line = (addr + 32 * k) >> 6
                if not b.writes or b.writes[-1].line != line:
                    b.writes.append(Write(line, ident, self.seq))
                    self.seq += 1
                b.writes[-1].beats += 1
            for w in b.writes:
                rec = self.get(w.line)
                if not rec.resident:
                    rec.resident = True
                    rec.others_at_entry = self.others(rec)
                rec.writes.append(w)
                rec.aw_count += 1
                self.set_count[w.line & 63] += 1
                rec.unacked += 1
                self.id_writes.setdefault(ident, []).append(w)
        self.bursts_aw.append(b)
        while self.w_early and self.bursts_aw:
            self.beat(*self.w_early.pop(0))

    def w(self, data, strb, last):
        if not self.bursts_aw:
            self.w_early.append((data, strb, last))
            return
        self.beat(data, strb, last)

    def beat(self, data, strb, last):
        b = self.bursts_aw[0]
        k = b.taken
        b.taken += 1
        if last != (b.taken == b.beats):
            self.error(f"WLAST {last} on beat {k} of a {b.beats}-beat burst")
        if b.supported:
            address = b.addr + 32 * k
            w = next(x for x in b.writes if x.line == address >> 6)
            shift = 32 if address & 32 else 0
            w.mask |= strb << shift
            w.data |= data << (8 * shift)
            w.taken += 1
            if w.taken == w.beats and w.mask == (1 << 64) - 1:
                self.lines[w.line].unacked_full += 1
        if b.taken == b.beats:
            self.bursts_aw.pop(0)

    def b(self, ident, resp):
        queue = self.b_queue.get(ident, [])
        if not queue:
            self.error(f"B for ID {ident} with no burst outstanding")
            return
        burst = queue.pop(0)
        self.expect(f"B id={ident} resp={0 if burst.supported else 2}")
        if burst.taken != burst.beats:
            self.error(f"B for ID {ident} before the last W beat of its burst")
        want = 0 if burst.supported else 2
        if resp != want:
            self.error(f"B for ID {ident} at {burst.addr:x}: resp {resp}, expected {want}")
        if not burst.supported:
            self.counts["CNT_ERRORS"] += 1
            return
        for w in burst.writes:
            rec = self.lines[w.line]
            rec.unacked -= 1
            if w.mask == (1 << 64) - 1 and w.taken == w.beats:
                rec.unacked_full -= 1
            self.show(w)
            # a line held in I or S has no dirty copy in the agent
            if rec.state in ("I", "S") and rec.leaving is None and rec.snoop is None:
                if not self.is_state(rec, self.mem(w.line)):
                    self.error(f"B for a write to line {w.line:x}, held as {rec.state}, not in memory")
        self.counts["CNT_LINES"] += len(burst.writes)

    # FABRIC, AGENT TO HOME
    def req(self, op, line, txn):
        rec = self.get(line)
        if op in (1, 2, 3):
            if txn in self.own_txn:
                self.error(f"{REQ_NAMES[op]} reuses txn {txn} with an ownership request outstanding")
            if rec.own is not None:
                self.error(f"{REQ_NAMES[op]} for line {line:x} already being asked for")
            if rec.unacked == 0:
                self.error(f"{REQ_NAMES[op]} for line {line:x} with no write outstanding")
            if rec.snoop is None:
                if op in (1, 2) and rec.state not in ("I", "S"):
                    self.error(f"{REQ_NAMES[op]} for line {line:x} held as {rec.state}")
                if op == 3 and rec.state not in ("O", "I"):
                    self.error(f"UPGRADE for line {line:x} held as {rec.state}")
                if op == 1 and rec.state in ("I", "S") and rec.unacked and rec.unacked == rec.unacked_full:
                    self.error(f"RDOWN for line {line:x} whose outstanding writes set every strobe")
            if op == 2 and rec.unacked_full == 0:
                self.error(f"ITOM for line {line:x} without a write that sets every strobe")
            rec.own = (txn, op)
            self.own_txn[txn] = rec
        elif op in (4, 5):
            if txn in self.wb_txn:
                self.error(f"{REQ_NAMES[op]} reuses txn {txn} with a write-back outstanding")
            if rec.leaving is not None:
                self.error(f"{REQ_NAMES[op]} for line {line:x} already leaving")
            if rec.snoop is None and not rec.gave_up:
                if op == 4 and rec.state in ("I", "S"):
                    self.error(f"WRITEBACK for line {line:x} held as {rec.state}")
                if op == 5 and rec.state not in ("S", "OWN_FILL"):
                    self.error(f"EVICT for line {line:x} held as {rec.state}")
            rec.gave_up = False
            rec.leaving = (txn, op)
            self.wb_txn[txn] = {"line": line, "op": op, "beats": {}}
            if op == 4:
                self.counts["CNT_WRITEBACKS"] += 1
            if rec.snoop is not None:
                rec.snoop.allowed |= {RSP_DATA_I, RSP_WB_PENDING} if op == 4 else {RSP_I}
        else:
            self.error(f"request with undefined opcode {op}")

    def rspo(self, op, ident):
        if op == 0:
            queue = self.ack_txn.get(ident, [])
            if not queue:
                self.error(f"COMP_ACK for txn {ident} with no grant waiting")
                return
            rec = queue.pop(0)
            if self.fills.get(ident, {}).get("line") == rec.line:
                self.error(f"COMP_ACK for txn {ident} before both beats of its fill")
            rec.ack_wait = False
            return
        s = self.snoops.get(ident)
        if s is None or s.response is not None:
            self.error(f"{RSP_NAMES[op]} for snoop {ident}, which is not waiting for one")
            return
        s.response = op
        self.counts["CNT_SNOOPS"] += 1
        rec = self.lines[s.line]
        if op not in s.allowed:
            names = ", ".join(RSP_NAMES[a] for a in sorted(s.allowed))
            self.error(f"{'SNP_FWD' if s.op == SNP_FWD else 'SNP_INV'} of line {s.line:x} "
                       f"({rec.state}) answered {RSP_NAMES[op]}, allowed {names}")
        leaving = self.leaving_possible(rec)
        if op in (RSP_I, RSP_DATA_I, RSP_PARTIAL_I):
            if rec.state != "I" and rec.leaving is None and leaving:
                rec.gave_up = True
            self.set_invalid(rec)
        elif op in (RSP_S, RSP_DATA_S):
            rec.state = "S"
        elif op == RSP_DATA_O:
            rec.state = "O"
        if op not in DATA_RESPONSES:
            self.end_snoop(s)

    def dato(self, ident, snp, beat, be, data):
        if snp:
            s = self.snoops.get(ident)
            if s is None or s.response not in DATA_RESPONSES:
                self.error(f"snoop data beat for id {ident} without a data response")
                return
            if beat in s.beats:
                self.error(f"beat {beat} of snoop {ident} twice")
            if s.response != RSP_PARTIAL_I and be != MASK32:
                self.error(f"{RSP_NAMES[s.response]} beat with byte enables {be:08x}")
            s.beats[beat] = (be, data)
            if len(s.beats) == 2:
                value, enables = self.join(s.beats)
                rec = self.lines[s.line]
                if s.response == RSP_PARTIAL_I:
                    bits = byte_bits(enables, 64)
                    value = (self.mem(s.line) & ~bits) | (value & bits)
                    self.observe(rec, value, "memory after RSP_PARTIAL_I")
                    self.memory[s.line] = value
                else:
                    self.observe(rec, value, f"{RSP_NAMES[s.response]} data")
                    if s.response == RSP_DATA_I:
                        self.memory[s.line] = value
                self.end_snoop(s)
        else:
            wb = self.wb_txn.get(ident)
            if wb is None or wb["op"] != 4:
                self.error(f"write-back beat for txn {ident} without a WRITEBACK")
                return
            if beat in wb["beats"]:
                self.error(f"beat {beat} of write-back {ident} twice")
            wb["beats"][beat] = (be, data)
            if len(wb["beats"]) == 2:
                value, enables = self.join(wb["beats"])
                bits = byte_bits(enables, 64)
                value = (self.mem(wb["line"]) & ~bits) | (value & bits)
                self.observe(self.lines[wb["line"]], value, "write-back")
                self.memory[wb["line"]] = value

    @staticmethod
    def join(beats):
        be0, d0 = beats[0]
        be1, d1 = beats[1]
        return d0 | (d1 << 256), be0 | (be1 << 32)

    def end_snoop(self, s):
        self.lines[s.line].snoop = None
        del self.snoops[s.ident]

    # FABRIC, HOME TO AGENT
    def allowed(self, rec, op):
        fwd = op == SNP_FWD
        leaving = self.leaving_possible(rec)
        if rec.leaving is not None:
            return {RSP_DATA_I, RSP_WB_PENDING} if rec.leaving[1] == 4 else {RSP_I}
        merged_since_grant = rec.shown > rec.visible_at_grant
        if rec.state == "I":
            result = {RSP_I} | ({RSP_DATA_I} if rec.gave_up else set())
        elif rec.state == "S":
            result = {RSP_S if fwd else RSP_I} | ({RSP_I} if leaving else set())
        elif rec.state == "OWN_FILL":
            if merged_since_grant:
                result = {RSP_DATA_O if fwd else RSP_DATA_I}
            else:
                result = {RSP_DATA_S, RSP_DATA_O} if fwd else {RSP_I, RSP_DATA_I}
            if leaving:
                result |= {RSP_I, RSP_DATA_I}
        elif rec.state == "OWN_ITOM":
            result = {RSP_DATA_O if fwd else RSP_DATA_I}
            if not merged_since_grant:
                result.add(RSP_PARTIAL_I)
            if leaving:
                result.add(RSP_DATA_I)
        else:
            result = {RSP_DATA_O if fwd else RSP_DATA_I} | ({RSP_DATA_I} if leaving else set())
        return result

    def snp(self, op, line, ident):
        rec = self.get(line)
        if ident in self.snoops:
            self.error(f"snoop id {ident} reused while outstanding")
        if rec.ack_wait:
            self.error(f"home snooped line {line:x} between its grant and COMP_ACK")
        s = Snoop(ident, op, line, self.cycle + 1, self.allowed(rec, op))
        self.expect(f"SNPRSP id={ident} addr={line:x} allowed=" + ",".join(RSP_NAMES[a] for a in sorted(s.allowed)))
        self.snoops[ident] = s
        rec.snoop = s

    def grant(self, rec, txn, state):
        rec.state = state
        rec.own = None
        self.own_txn.pop(txn, None)
        self.ack_txn.setdefault(txn, []).append(rec)
        rec.ack_wait = True
        rec.gave_up = False
        rec.visible_at_grant = rec.shown

    def rspi(self, op, txn):
        if op == GNT_OWN:
            rec = self.own_txn.get(txn)
            if rec is None:
                self.error(f"home granted txn {txn} with nothing outstanding")
                return
            self.grant(rec, txn, "OWN_ITOM" if rec.own[1] == 2 else "OWN_UPGRADE")
        elif op == GNT_WB_DONE:
            wb = self.wb_txn.pop(txn, None)
            if wb is None:
                self.error(f"home completed write-back txn {txn} that is not outstanding")
                return
            rec = self.lines[wb["line"]]
            rec.leaving = None
            rec.gave_up = False
            self.set_invalid(rec)

    def dati(self, txn, beat, data):
        fill = self.fills.get(txn)
        if fill is None:
            rec = self.own_txn.get(txn)
            if rec is None:
                self.error(f"home filled txn {txn} with nothing outstanding")
                return
            fill = {"line": rec.line, "beats": {}}
            self.fills[txn] = fill
            self.grant(rec, txn, "OWN_FILL")
        fill["beats"][beat] = data
        if len(fill["beats"]) == 2:
            value = fill["beats"][0] | (fill["beats"][1] << 256)
            if value != self.mem(fill["line"]):
                self.error(f"fill of line {fill['line']:x} differs from memory")
            del self.fills[txn]

    # LINK, RESETS AND REGISTERS
    def link_down(self):
        """The home drops the agent's work; memory is then the only copy."""
        self.own_txn.clear()
        self.wb_txn.clear()
        self.ack_txn.clear()
        self.snoops.clear()
        self.fills.clear()
        for rec in self.lines.values():
            rec.state = "I"
            rec.own = rec.leaving = rec.snoop = None
            rec.ack_wait = rec.gave_up = rec.resident = False

    def reset_main(self):
        self.link_down()
        self.bursts_aw.clear()
        self.w_early.clear()
        self.b_queue.clear()
        self.id_writes.clear()
        for rec in self.lines.values():
            rec.base = self.mem(rec.line)
            rec.writes = []
            rec.unacked = rec.unacked_full = 0
        self.drain = False
        for key in self.counts:
            self.counts[key] = 0

    def apb(self, write, addr, data, err):
        name = REGISTERS.get(addr)
        if self.main_reset and name not in (None, "ID"):
            if not err:
                self.error(f"APB access to {name} during main reset without PSLVERR")
            return
        if name is None:
            if not err or (not write and data != 0):
                self.error(f"APB access to unlisted offset {addr:03x}: data {data:x} err {err}")
            return
        if err:
            self.error(f"APB access to {name} gave PSLVERR")
        if name == "ID" and not write and data != ID_VALUE:
            self.error(f"ID reads {data:08x}")
        if name == "CTRL" and write:
            self.drain = bool(data & 1)
        if name == "CTRL" and not write and (data & 2):
            self.error("CTRL.MBIST_START reads 1")
        if name.startswith("CNT") and not write:
            self.last_reads[name] = (data, dict(self.counts))

    def mem_line(self, line, data):
        self.mem_lines += 1
        rec = self.get(line)
        want = rec.base
        for w in rec.writes:
            want = w.apply(want)
        self.expect(f"MEM line={line:x} data={want:0128x}")
        if rec.writes:
            self.error(f"line {line:x} has {len(rec.writes)} writes never shown at the end")
        if data != want:
            self.error(f"final memory of line {line:x} differs from its writes in AW order")
        if data != self.mem(line):
            self.error(f"final memory of line {line:x} differs from the data the agent returned")

    def end(self):
        self.ended = True
        for ident, queue in self.b_queue.items():
            if queue:
                self.error(f"{len(queue)} bursts of ID {ident} without B at the end")
        for name, (value, counts) in self.last_reads.items():
            if value != counts[name] & MASK32:
                self.error(f"last {name} read {value}, the model counts {counts[name]}")
        touched = sum(1 for rec in self.lines.values() if rec.aw_count)
        if self.mem_lines < touched:
            self.error(f"final memory given for {self.mem_lines} lines, {touched} were written")

    # TRACE INPUT
    # One transaction a line, as the testbench prints it with +trace:
    #   TRACE <cycle> AW id= addr= len= size= burst=    W data= strb= last=    B id= resp=
    #   TRACE <cycle> REQ op= addr= txn=    RSPO op= id=    DATO id= snp= beat= be= data=
    #   TRACE <cycle> SNP op= addr= id=     RSPI op= txn=   DATI txn= beat= data=
    #   TRACE <cycle> LINK up= ack=    RESET main=    APB write= addr= data= err=
    #   TRACE <cycle> MEM line= data=  (home memory after the final drain)    END
    # Numbers are decimal except addresses, data, strobes and byte enables.
    def feed(self, text):
        fields = text.split()
        if len(fields) < 3 or fields[0] != "TRACE":
            return
        self.cycle = int(fields[1])
        kind = fields[2]
        args = {}
        for item in fields[3:]:
            key, _, value = item.partition("=")
            args[key] = value
        h = lambda key: int(args[key], 16)
        d = lambda key: int(args[key])
        if kind == "AW":
            self.aw(d("id"), h("addr"), d("len"), d("size"), d("burst"))
        elif kind == "W":
            self.w(h("data"), h("strb"), d("last"))
        elif kind == "B":
            self.b(d("id"), d("resp"))
        elif kind == "REQ":
            self.req(d("op"), h("addr"), d("txn"))
        elif kind == "RSPO":
            self.rspo(d("op"), d("id"))
        elif kind == "DATO":
            self.dato(d("id"), d("snp"), d("beat"), h("be"), h("data"))
        elif kind == "SNP":
            self.snp(d("op"), h("addr"), d("id"))
        elif kind == "RSPI":
            self.rspi(d("op"), d("txn"))
        elif kind == "DATI":
            self.dati(d("txn"), d("beat"), h("data"))
        elif kind == "LINK":
            if args.get("up") == "0":
                self.link_down()
        elif kind == "RESET":
            self.main_reset = args.get("main") == "1"
            if self.main_reset:
                self.reset_main()
        elif kind == "APB":
            self.apb(d("write"), h("addr"), h("data"), d("err"))
        elif kind == "MEM":
            self.mem_line(h("line"), h("data"))
        elif kind == "END":
            self.end()


def run(lines):
    model = Model()
    for text in lines:
        model.feed(text)
    if not model.ended:
        model.error("trace has no END")
    return model


def check(lines):
    return run(lines).errors


def main(argv):
    args = [a for a in argv[1:] if a != "--expect"]
    source = open(args[0]) if args else sys.stdin
    model = run(source)
    if "--expect" in argv:
        for text in model.expected:
            print(text)
    errors = model.errors
    for text in errors[:20]:
        print(text)
    print(f"{len(errors)} differences")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
