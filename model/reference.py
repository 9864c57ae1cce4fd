#!/usr/bin/env python3
"""Reference model of the spin-wait predictor's verdicts, releases and returns, checked against a bench trace."""

import argparse
import sys

# request opcodes, verdict codes, line kinds
MISS, CANCEL = 0, 1
FORWARD, PARK_SNOOP, PARK, RETURN, CANCEL_DONE = 0, 1, 2, 3, 4
WRITEBACK, SNOOP_DATA, SNOOP_NODATA = 0, 1, 2
CODE_NAMES = {FORWARD: "FORWARD", PARK_SNOOP: "PARK_SNOOP", PARK: "PARK", RETURN: "RETURN", CANCEL_DONE: "CANCEL_DONE"}

CTRL, TIMEOUT = 0x000, 0x004

# pipeline edges
DEC_AFTER_REQUEST = 4
LM_AFTER_LINE = 2
HISTORY_BEFORE = 4
HISTORY_AFTER = 2
VERDICT_LIMIT = 7
CSR_SETTLE = 4
TICK = 256


class Waiter:
    def __init__(self, requester, txn, addr, k, group):
        self.requester = requester
        self.txn = txn
        self.addr = addr
        self.k = k
        self.group = group
        self.outcome = None
        self.beat0 = None


class Group:
    """Waiters of one parking of one line, in arrival order."""

    def __init__(self, addr, bank, entry, gen, start):
        self.addr = addr
        self.bank = bank
        self.entry = entry
        self.gen = gen
        self.start = start
        self.waiters = []
        self.state = "parked"
        self.leave_edge = None
        self.data = None
        self.may_return = False
        self.may_release = False
        self.copies_sent = 0
        self.returns_sent = 0


class Bank:
    def __init__(self, entries):
        self.entry = [None] * entries
        self.gen = [0] * entries
        self.freed = [None] * entries
        self.history = []


class Model:
    def __init__(self, banks, entries, slots, rows, park_all_default):
        self.banks = banks
        self.entries = entries
        self.slots = slots
        self.rows = rows
        self.bank = [Bank(entries) for _ in range(banks)]
        self.ctrl = 0x20 | (0x3 if park_all_default else 0)
        self.ctrl_old = self.ctrl
        self.ctrl_edge = -100
        self.timeout = 0x1000
        self.timeout_old = self.timeout
        self.timeout_edge = -100
        self.errors = []
        self.releasing = []
        self.waiters = {}
        self.open_copy = None
        self.last_rsp_edge = None

    def error(self, edge, text):
        self.errors.append(f"edge {edge}: {text}")

    def bank_of(self, addr):
        return (addr & 0xFF) % self.banks

    # control registers with the settling window
    def ctrl_values(self, d):
        if d <= self.ctrl_edge + CSR_SETTLE:
            return {self.ctrl_old, self.ctrl}
        return {self.ctrl}

    def timeout_ticks(self):
        return (self.timeout >> 8) & 0xFF

    def csr(self, edge, register, value):
        if register == CTRL:
            self.ctrl_old, self.ctrl, self.ctrl_edge = self.ctrl, value & 0x33, edge
        elif register == TIMEOUT:
            self.timeout_old, self.timeout, self.timeout_edge = self.timeout, value & 0xFFFF, edge

    # timeout window of a parked group
    def timeout_window(self, group):
        ticks = self.timeout_ticks()
        if ticks == 0:
            return None
        return group.start + (ticks - 1) * TICK, group.start + ticks * TICK + 1

    def settle(self, edge):
        """Move groups whose timeout window has closed to RETURNING; open the window of the others."""
        for bank in self.bank:
            for index, group in enumerate(bank.entry):
                if group is None or group.state != "parked":
                    continue
                window = self.timeout_window(group)
                if window is None:
                    continue
                if edge >= window[1]:
                    group.state = "returning"
                    group.leave_edge = window[1]
                elif edge >= window[0]:
                    group.may_return = True

    def slots_in_use(self):
        certain = 0
        draining = 0
        for group in self.releasing:
            if group.copies_sent < len(group.waiters):
                certain += 1
            elif group.copies_sent == len(group.waiters) and not all(w.outcome for w in group.waiters):
                draining += 1
        return certain, draining

    def rows_in_use(self):
        used = 0
        for bank in self.bank:
            for group in bank.entry:
                if group is not None:
                    used += sum(1 for w in group.waiters if w.outcome is None)
        for group in self.releasing:
            used += sum(1 for w in group.waiters if w.outcome is None)
        return used

    # line port: compare at j+1, entry update at j+2
    def line_match(self, kind, tag, addr):
        bank = self.bank[self.bank_of(addr)]
        group = None
        if kind == WRITEBACK:
            for candidate in bank.entry:
                if candidate is not None and candidate.state == "parked" and candidate.addr == addr:
                    group = candidate
        elif kind in (SNOOP_DATA, SNOOP_NODATA):
            gen = (tag >> 9) & 1
            entry = (tag >> 4) & 0x1F
            if entry < self.entries:
                candidate = bank.entry[entry]
                if candidate is not None and candidate.state == "parked" and candidate.gen == gen and candidate.addr == addr:
                    group = candidate
        return group

    def cut(self, lm, kind, tag, addr):
        """A line whose beat 1 was not taken returns the entry that it matches, as a SNOOP_NODATA does."""
        self.settle(lm)
        group = self.line_match(kind, tag, addr)
        if group is not None:
            group.leave_edge = lm
            group.state = "returning"

    def line(self, lm, kind, tag, addr, data):
        bank = self.bank[self.bank_of(addr)]
        self.settle(lm)
        group = self.line_match(kind, tag, addr)
        if group is None:
            return
        group.leave_edge = lm
        if kind == SNOOP_NODATA:
            group.state = "returning"
            return
        certain, draining = self.slots_in_use()
        group.data = data
        if certain + draining < self.slots:
            group.state = "released"
        elif certain >= self.slots:
            group.state = "returning"
            return
        else:
            group.state = "released"
            group.may_return = True
        if group.may_return:
            group.may_release = True
        bank.entry[group.entry] = None
        bank.freed[group.entry] = lm
        self.releasing.append(group)

    # DEC at k+4
    def decide(self, request):
        k, op, requester, txn, addr = request
        d = k + DEC_AFTER_REQUEST
        self.settle(d)
        bank_index = self.bank_of(addr)
        bank = self.bank[bank_index]
        match = None
        candidates = list(bank.entry) + [g for g in self.releasing if g.bank == bank_index and g.leave_edge == d]
        for group in candidates:
            if group is not None and group.addr == addr and group.start < d and group.state in ("parked", "returning", "released"):
                if group.state == "returning" and group.leave_edge is not None and group.leave_edge < d and group.returns_sent == len(group.waiters):
                    continue
                match = group
        allowed = []
        if op == CANCEL:
            if match is not None and match.state == "parked" and match.leave_edge is None:
                allowed.append((CANCEL_DONE, None, ("cancel", match)))
            else:
                allowed.append((CANCEL_DONE, None, None))
            return allowed
        if op != MISS:
            return [(FORWARD, None, None)]
        for wb_addr, j in bank.history:
            if wb_addr == addr and k - HISTORY_BEFORE <= j <= k + HISTORY_AFTER:
                return [(FORWARD, None, None)]
        free_rows = self.rows - self.rows_in_use()
        if match is not None:
            leaving = match.leave_edge is not None and match.leave_edge <= d
            if match.state == "parked" and not leaving:
                if free_rows >= 1:
                    allowed.append((PARK, None, ("append", match)))
                else:
                    allowed.append((FORWARD, None, None))
                if match.may_return:
                    allowed.append((FORWARD, None, ("timed_out", match)))
            else:
                allowed.append((FORWARD, None, None))
                if self.maybe_free(match, d) and any(c & 1 for c in self.ctrl_values(d)):
                    allowed.extend(self.allocate(bank_index, addr, d, free_rows))
            return allowed
        park_choices = set()
        for ctrl in self.ctrl_values(d):
            enable, park_all = ctrl & 1, (ctrl >> 1) & 1
            if not enable:
                park_choices.add(False)
            elif park_all:
                park_choices.add(True)
            else:
                park_choices.update((True, False))
        if False in park_choices:
            allowed.append((FORWARD, None, None))
        if True in park_choices:
            allocations = self.allocate(bank_index, addr, d, free_rows)
            allowed.extend(allocations)
            if not allocations:
                allowed.append((FORWARD, None, None))
        return allowed

    def maybe_free(self, group, d):
        """A returning entry frees after its last RETURN leaves the bank, which the trace shows only later."""
        if group.state != "returning":
            return False
        if group.leave_edge is None:
            return True
        return d > group.leave_edge + len(group.waiters) - group.returns_sent

    def allocate(self, bank_index, addr, d, free_rows):
        bank = self.bank[bank_index]
        if free_rows < 2:
            return []
        choices = []
        for index in range(self.entries):
            group = bank.entry[index]
            if group is None:
                if bank.freed[index] == d:
                    continue
                choices.append(index)
                break
            if group.state == "returning" and group.returns_sent == len(group.waiters):
                choices.append(index)
                break
            if self.maybe_free(group, d):
                choices.append(index)
        result = []
        for index in choices:
            gen = bank.gen[index] ^ 1
            tag = (gen << 9) | (index << 4) | bank_index
            result.append((PARK_SNOOP, tag, ("allocate", bank_index, index, gen, addr, d)))
        return result

    def apply(self, action, waiter):
        if action is None:
            return
        if action[0] == "cancel":
            group = action[1]
            if group.state == "parked":
                group.state = "returning"
                group.leave_edge = waiter
        elif action[0] == "append":
            action[1].waiters.append(waiter)
            waiter.group = action[1]
        elif action[0] == "timed_out":
            action[1].state = "returning"
        elif action[0] == "allocate":
            _, bank_index, index, gen, addr, d = action
            bank = self.bank[bank_index]
            bank.gen[index] = gen
            group = Group(addr, bank_index, index, gen, d)
            group.waiters.append(waiter)
            waiter.group = group
            bank.entry[index] = group

    # DEC of one request, checked against its observed verdict
    def verdict(self, request, observed):
        k, op, req_requester, req_txn, req_addr = request
        if observed is None:
            self.error(k, f"no verdict for the request taken at {k} ({req_requester:x}/{req_txn:x})")
            return
        v, code, requester, txn, addr, tag = observed
        if (requester, txn, addr) != (req_requester, req_txn, req_addr):
            self.error(v, f"verdict for {requester:x}/{txn:x}/{addr:x}, expected the request taken at {k} ({req_requester:x}/{req_txn:x}/{req_addr:x})")
        if v - k > VERDICT_LIMIT:
            self.error(v, f"verdict latency {v - k} over {VERDICT_LIMIT}")
        allowed = self.decide(request)
        chosen = None
        for option in allowed:
            if option[0] == code and (code != PARK_SNOOP or option[1] == tag):
                chosen = option
                break
        if chosen is None:
            names = ", ".join(CODE_NAMES[o[0]] + (f" tag {o[1]:03x}" if o[1] is not None else "") for o in allowed)
            self.error(v, f"verdict {CODE_NAMES.get(code, code)} tag {tag:03x} for {requester:x}/{txn:x} line {addr:x}, expected {names}")
            return
        if code == CANCEL_DONE:
            self.apply(chosen[2], k + DEC_AFTER_REQUEST)
            return
        if code in (PARK, PARK_SNOOP):
            waiter = Waiter(requester, txn, addr, k, None)
            self.apply(chosen[2], waiter)
            self.waiters.setdefault((requester, txn), []).append(waiter)
        else:
            self.apply(chosen[2], None)

    def find_waiter(self, edge, requester, txn, what):
        candidates = [w for w in self.waiters.get((requester, txn), []) if w.outcome is None]
        if not candidates:
            self.error(edge, f"{what} for {requester:x}/{txn:x}, which is not parked")
            return None
        return candidates[0]

    def check_order(self, edge, waiter, what):
        group = waiter.group
        for earlier in group.waiters:
            if earlier is waiter:
                break
            if earlier.outcome is None and (earlier.beat0 is None):
                self.error(edge, f"{what} for {waiter.requester:x}/{waiter.txn:x} ahead of {earlier.requester:x}/{earlier.txn:x} of line {group.addr:x}")
                return

    def returned(self, v, requester, txn, addr):
        self.settle(v)
        waiter = self.find_waiter(v, requester, txn, "RETURN")
        if waiter is None:
            return
        group = waiter.group
        if group.state == "parked" and group.may_return:
            group.state = "returning"
        if group.state == "released" and group.may_return and group.copies_sent == 0:
            group.state = "returning"
            if group in self.releasing:
                self.releasing.remove(group)
        if group.state != "returning":
            self.error(v, f"RETURN for {requester:x}/{txn:x} of line {group.addr:x}, which is {group.state}")
        self.check_order(v, waiter, "RETURN")
        waiter.outcome = "return"
        group.returns_sent += 1

    def response(self, r, beat, requester, txn, data):
        if beat == 0:
            if self.open_copy is not None:
                self.error(r, f"response beat 0 for {requester:x}/{txn:x} while beat 1 of {self.open_copy.requester:x}/{self.open_copy.txn:x} is due")
            waiter = self.find_waiter(r, requester, txn, "response")
            if waiter is None:
                return
            group = waiter.group
            if group.state == "parked" or (group.state == "returning" and group.may_release):
                group.state = "released"
                if group in self.bank[group.bank].entry:
                    self.bank[group.bank].entry[group.entry] = None
                self.releasing.append(group)
            if group.state != "released":
                self.error(r, f"response for {requester:x}/{txn:x} of line {group.addr:x}, which is {group.state}")
                return
            self.check_order(r, waiter, "response")
            if group.data is not None and group.data[0] != data:
                self.error(r, f"response beat 0 data {data:x} for {requester:x}/{txn:x}, line {group.addr:x} has {group.data[0]:x}")
            waiter.beat0 = r
            self.open_copy = waiter
            group.copies_sent += 1
        else:
            waiter = self.open_copy
            self.open_copy = None
            if waiter is None or (waiter.requester, waiter.txn) != (requester, txn) or waiter.beat0 != r - 1:
                self.error(r, f"response beat 1 for {requester:x}/{txn:x} not right after its beat 0")
                return
            group = waiter.group
            if group.data is not None and group.data[1] is not None and group.data[1] != data:
                self.error(r, f"response beat 1 data {data:x} for {requester:x}/{txn:x}, line {group.addr:x} has {group.data[1]:x}")
            waiter.outcome = "copy"
            if all(w.outcome for w in group.waiters) and group in self.releasing:
                self.releasing.remove(group)

    def finish(self, last_edge, complete):
        if not complete:
            return
        for waiters in self.waiters.values():
            for waiter in waiters:
                if waiter.outcome is None:
                    self.error(last_edge, f"waiter {waiter.requester:x}/{waiter.txn:x} of line {waiter.addr:x} got neither a copy nor a RETURN")


def parse(stream):
    for number, text in enumerate(stream, 1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "T" or len(fields) < 3:
            raise ValueError(f"line {number}: not a trace event: {text.strip()}")
        edge = int(fields[1])
        kind = fields[2]
        values = [int(x, 16) for x in fields[3:]]
        widths = {"REQ": 4, "VRD": 5, "LIN": 5, "RSP": 4, "CSR": 2}
        if kind not in widths or len(values) != widths[kind]:
            raise ValueError(f"line {number}: bad {kind} event: {text.strip()}")
        yield number, edge, kind, values


def check(stream, banks, entries, slots, rows, park_all, complete):
    model = Model(banks, entries, slots, rows, park_all)
    requests = []
    verdicts = []
    schedule = []
    beats = []
    last = 0
    for number, edge, kind, values in parse(stream):
        last = max(last, edge)
        if kind == "REQ":
            requests.append((edge, number, values))
        elif kind == "VRD":
            if values[0] == RETURN:
                schedule.append((edge, 3, number, "RETURN", values))
            else:
                verdicts.append((edge, number, values))
        elif kind == "LIN":
            beats.append((edge, number, values))
        elif kind == "CSR":
            schedule.append((edge, 0, number, "CSR", values))
        elif kind == "RSP":
            schedule.append((edge, 3, number, "RSP", values))

    # A line is complete when its beat 1 is taken at the edge after its beat 0, and cut otherwise
    first = None
    for edge, number, (line_kind, beat, tag, addr, data) in sorted(beats):
        if first is not None and (edge > first[0] + 1 or beat == 0):
            schedule.append((first[0] + LM_AFTER_LINE, 1, first[1], "CUT", first[2:5]))
            first = None
        if beat == 0:
            first = (edge, number, line_kind, tag, addr, data)
        elif first is None or first[2:5] != (line_kind, tag, addr):
            model.error(edge, f"line beat 1 of {addr:x} without beat 0 in the cycle before")
            first = None
        else:
            schedule.append((first[0] + LM_AFTER_LINE, 1, first[1], "LINE", (line_kind, tag, addr, [first[5], data])))
            first = None
    if first is not None:
        if last > first[0]:
            schedule.append((first[0] + LM_AFTER_LINE, 1, first[1], "CUT", first[2:5]))
        else:
            model.error(first[0], f"trace ends between the beats of line {first[4]:x}")

    # request verdicts leave in request order, so the n-th verdict answers the n-th request
    requests.sort()
    verdicts.sort()
    for index, (k, number, values) in enumerate(requests):
        observed = None
        if index < len(verdicts):
            v, _, code_values = verdicts[index]
            observed = (v,) + tuple(code_values)
        schedule.append((k + DEC_AFTER_REQUEST, 2, number, "DEC", ((k,) + tuple(values), observed)))
    for v, _, values in verdicts[len(requests):]:
        model.error(v, f"verdict {CODE_NAMES.get(values[0], values[0])} for {values[1]:x}/{values[2]:x} without a request")

    for edge, _, _, kind, values in sorted(schedule, key=lambda item: item[:3]):
        last = max(last, edge)
        if kind == "CSR":
            model.csr(edge, *values)
        elif kind == "LINE":
            line_kind, tag, addr, data = values
            if line_kind == WRITEBACK:
                model.bank[model.bank_of(addr)].history.append((addr, edge - LM_AFTER_LINE))
            model.line(edge, line_kind, tag, addr, data)
        elif kind == "CUT":
            model.cut(edge, *values)
        elif kind == "DEC":
            model.verdict(*values)
        elif kind == "RETURN":
            model.returned(edge, values[1], values[2], values[3])
        elif kind == "RSP":
            model.response(edge, *values)
    model.finish(last, complete)
    return model.errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", nargs="?", help="trace file (standard input if absent)")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--entries", type=int, default=24)
    parser.add_argument("--slots", type=int, default=32)
    parser.add_argument("--rows", type=int, default=128)
    parser.add_argument("--park-all", type=int, choices=(0, 1), default=1,
                        help="CTRL.park_all before the first CSR event (park_enable follows it)")
    parser.add_argument("--open", action="store_true", help="the trace ends with waiters still parked")
    args = parser.parse_args()
    stream = open(args.trace) if args.trace else sys.stdin
    try:
        errors = check(stream, args.banks, args.entries, args.slots, args.rows, args.park_all, not args.open)
    except ValueError as problem:
        print(f"error: {problem}")
        return 2
    for text in errors:
        print(text)
    print(f"{len(errors)} disagreements")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
