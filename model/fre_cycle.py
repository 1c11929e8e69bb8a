#!/usr/bin/env python3
"""Cycle model of the command path, from the core links to the verdict links.

Every register of the command path is a field of Engine, and step() computes
one clock cycle from the values the registers hold in it. Records are merged
with the reference model, and each merge is checked against the same context
merged in bank arrival order, so a hazard in the issue rules shows up as an
error and not only as a throughput figure.
"""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import fre_model as fm  # noqa: E402

PORTS = 4
BANKS = 8
CONTEXTS = 2048


@dataclass(frozen=True)
class Config:
    queue_depth: int = 6
    east_depth: int = 6
    port_depth: int = 4
    verdict_credits: int = 4
    forward_limit: int = 2
    second_entry: bool = False
    clear_cycles: int = 260
    bist_cycles: int = 10040
    verdict_credit_delay: int = 1
    # deliberately broken variants: forward_from_write, no_forward_limit,
    # grant_after_bist, drain_ignores_lane, verdict_credit_lost_in_bist
    bug: str = ""


@dataclass
class Entry:
    command: fm.Command
    port: int
    sent: int


@dataclass
class Update:
    entry: Entry
    forward: bool
    read_data: int


@dataclass
class Write:
    entry: Entry
    record: int
    verdict: int


class ModelError(Exception):
    pass


class RandomTraffic:
    """Uniform random contexts, with fragments of one 64-byte packet."""

    def __init__(self, seed, ports=range(PORTS), contexts=None):
        self.rng = random.Random(seed)
        self.ports = set(ports)
        self.contexts = contexts
        self.tags = [0] * PORTS

    def next(self, port):
        if port not in self.ports:
            return None
        if self.contexts is None:
            context = self.rng.randrange(CONTEXTS)
        else:
            context = self.rng.choice(self.contexts)
        first = self.rng.randrange(0, 64, 8)
        end = first + 8 * self.rng.randrange(1, 3)
        tag = self.tags[port]
        self.tags[port] = (tag + 1) % 4096
        return fm.Command(context, first, end, end >= 64, tag)


class ListTraffic:
    """Commands sent at given cycles, each as soon as the link holds a credit."""

    def __init__(self, sends, events=None):
        self.events = events or {}
        self.pending = [deque() for _ in range(PORTS)]
        for cycle, port, command in sorted(sends, key=lambda send: send[0]):
            self.pending[port].append((cycle, command))
        self.cycle = 0

    def next(self, port):
        if self.pending[port] and self.pending[port][0][0] <= self.cycle:
            return self.pending[port].popleft()[1]
        return None

    def done(self):
        return not any(self.pending)


# what a macro returns to a functional read while BIST drives it
BIST_WORD = (1 << 128) - 1


class Engine:
    def __init__(self, config, traffic):
        self.config = config
        self.traffic = traffic
        self.events = getattr(traffic, "events", {})
        self.cycle = 0
        self.phase = "run"
        self.phase_left = 0
        self.reset_left = 0
        self.golden = fm.Records()
        self.errors = []
        self.reset_registers()
        self.core_credits = [config.port_depth] * PORTS

        # checking and statistics
        self.sent = 0
        self.dispatched = 0
        self.verdicts = []
        self.issues = [0] * BANKS
        self.forwards = [0] * BANKS
        self.max_wait = 0
        self.max_passes = 0

    def reset_registers(self):
        config = self.config

        # core side of each link
        self.core_credits = [0] * PORTS
        self.vrd_returns = [deque() for _ in range(PORTS)]

        # west
        self.grant_left = 0
        self.credit_pulse = [0] * PORTS
        self.in_reg = [None] * PORTS
        self.buffer = [[] for _ in range(PORTS)]
        self.slot_count = [config.queue_depth] * BANKS
        self.slot_return = [False] * BANKS
        self.west_pointer = [0] * BANKS
        self.lane = [None] * BANKS

        # banks
        self.queue = [[] for _ in range(BANKS)]
        self.update_stage = [None] * BANKS
        self.write_stage = [None] * BANKS
        self.vlane = [None] * BANKS
        self.east_count = [config.east_depth] * BANKS
        self.east_return = [False] * BANKS
        self.passes = [0] * BANKS
        self.result_record = [0] * BANKS
        self.sram = [dict() for _ in range(BANKS)]

        # east
        self.east_buffer = [[] for _ in range(BANKS)]
        self.east_pointer = [0] * PORTS
        self.verdict_count = [config.verdict_credits] * PORTS
        self.out_reg = [None] * PORTS
        self.arrival_order = {}

    def fail(self, message):
        if self.config.bug:
            if not any(error.endswith(message) for error in self.errors):
                self.errors.append(f"cycle {self.cycle}: {message}")
        else:
            raise ModelError(f"cycle {self.cycle}: {message}")

    def banks_idle(self):
        lanes_idle = self.config.bug == "drain_ignores_lane" or not any(self.lane)
        return (lanes_idle and not any(self.queue) and not any(self.update_stage)
                and not any(self.write_stage) and not any(self.vlane))

    def clear_records(self):
        for sram in self.sram:
            sram.clear()
        self.golden.clear()

    def control(self):
        """Reset, BIST and clearing; returns False while the core reset lasts."""
        config = self.config
        event = self.events.get(self.cycle)
        if event and event[0] == "reset":
            self.reset_left = event[1]
        if self.reset_left:
            self.reset_left -= 1
            self.reset_registers()
            self.phase = "reset"
            if self.reset_left == 0:
                self.phase = "clearing"
                self.phase_left = config.clear_cycles
                self.grant_left = config.port_depth
            return False
        if event and event[0] == "bist" and self.phase == "run":
            self.phase = "drain"
        if self.phase == "drain" and self.banks_idle():
            self.phase = "bist"
            self.phase_left = config.bist_cycles
        elif self.phase in ("bist", "clearing"):
            self.phase_left -= 1
            if self.phase_left == 0:
                if self.phase == "bist":
                    self.phase = "clearing"
                    self.phase_left = config.clear_cycles
                else:
                    self.phase = "run"
                    self.clear_records()
                    if config.bug == "grant_after_bist":
                        self.grant_left += config.port_depth
        return True

    def step(self):
        config = self.config
        n = self.cycle
        if hasattr(self.traffic, "cycle"):
            self.traffic.cycle = n
        if not self.control():
            self.cycle += 1
            return
        bist_owns = self.phase in ("bist", "clearing")

        # verdicts seen by the cores, each credit back after the set delay
        for port in range(PORTS):
            if self.out_reg[port] is not None:
                word, entry = self.out_reg[port]
                self.verdicts.append((n, port, word, entry))
                self.vrd_returns[port].append(n + config.verdict_credit_delay)
        vrd_credit = [0] * PORTS
        for port in range(PORTS):
            if self.vrd_returns[port] and self.vrd_returns[port][0] == n:
                self.vrd_returns[port].popleft()
                vrd_credit[port] = 1
                if config.bug == "verdict_credit_lost_in_bist" and self.phase == "bist":
                    vrd_credit[port] = 0

        # cores send while they hold credits
        sends = [None] * PORTS
        for port in range(PORTS):
            if self.core_credits[port] > 0:
                command = self.traffic.next(port)
                if command is not None:
                    sends[port] = Entry(command, port, n)
                    self.sent += 1
        core_credits_next = [
            self.core_credits[port] - (sends[port] is not None) + self.credit_pulse[port]
            for port in range(PORTS)
        ]
        for port in range(PORTS):
            if core_credits_next[port] > config.port_depth:
                self.fail(f"link {port} credit above the buffer depth")

        # west arbitration
        candidate = [None] * PORTS
        for port in range(PORTS):
            buffer = self.buffer[port]
            if not buffer or self.phase != "run":
                continue
            index = 0
            if (config.second_entry and self.slot_count[buffer[0].command.bank] == 0
                    and len(buffer) > 1 and self.slot_count[buffer[1].command.bank] > 0):
                index = 1
            candidate[port] = index
        lane_next = [None] * BANKS
        credit_pulse_next = [0] * PORTS
        slot_count_next = list(self.slot_count)
        for bank in range(BANKS):
            if self.slot_count[bank] == 0:
                continue
            for offset in range(PORTS):
                port = (self.west_pointer[bank] + offset) % PORTS
                index = candidate[port]
                if index is None or self.buffer[port][index].command.bank != bank:
                    continue
                lane_next[bank] = self.buffer[port].pop(index)
                candidate[port] = None
                credit_pulse_next[port] = 1
                slot_count_next[bank] -= 1
                self.west_pointer[bank] = (port + 1) % PORTS
                self.dispatched += 1
                break
        for bank in range(BANKS):
            slot_count_next[bank] += self.slot_return[bank]
            if not 0 <= slot_count_next[bank] <= config.queue_depth:
                raise ModelError(f"cycle {n}: bank {bank} slot count {slot_count_next[bank]}")
        if self.grant_left and self.phase == "run":
            self.grant_left -= 1
            for port in range(PORTS):
                credit_pulse_next[port] += 1
        for port in range(PORTS):
            if self.in_reg[port] is not None:
                self.buffer[port].append(self.in_reg[port])
            if len(self.buffer[port]) > config.port_depth:
                raise ModelError(f"cycle {n}: port {port} buffer overflow")

        # banks
        slot_return_next = [False] * BANKS
        east_return_next = [False] * BANKS
        vlane_next = [None] * BANKS
        write_next = [None] * BANKS
        update_next = [None] * BANKS
        for bank in range(BANKS):
            queue = self.queue[bank]
            update = self.update_stage[bank]
            write = self.write_stage[bank]
            update_row = update.entry.command.row if update else None
            write_row = write.entry.command.row if write else None

            # issue
            chosen = None
            older_blocked = False
            seen_rows = set()
            for index, entry in enumerate(queue):
                row = entry.command.row
                if row in seen_rows:
                    continue
                seen_rows.add(row)
                forward_source = row == update_row
                if config.bug == "forward_from_write":
                    forward_source |= row == write_row
                if forward_source:
                    ready = config.bug == "no_forward_limit" or self.passes[bank] < config.forward_limit
                else:
                    ready = write is None
                if ready and self.east_count[bank] > 0:
                    chosen = index
                    break
                if row != update_row and row != write_row and write is not None:
                    older_blocked = True
            if chosen is not None:
                if bist_owns:
                    self.fail(f"bank {bank} issued while BIST owns its macro")
                entry = queue.pop(chosen)
                forward = entry.command.row == update_row
                if config.bug == "forward_from_write":
                    forward |= entry.command.row == write_row
                if forward:
                    self.forwards[bank] += 1
                    if older_blocked:
                        self.passes[bank] += 1
                        self.max_passes = max(self.max_passes, self.passes[bank])
                    update_next[bank] = Update(entry, True, None)
                else:
                    self.passes[bank] = 0
                    if write is not None:
                        raise ModelError(f"cycle {n}: bank {bank} read during a write")
                    read_data = BIST_WORD if bist_owns else self.sram[bank].get(entry.command.row, 0)
                    update_next[bank] = Update(entry, False, read_data)
                self.max_wait = max(self.max_wait, n - entry.sent)
                self.issues[bank] += 1
                slot_return_next[bank] = True
            self.east_count[bank] += self.east_return[bank] - (chosen is not None)
            if not 0 <= self.east_count[bank] <= config.east_depth:
                raise ModelError(f"cycle {n}: bank {bank} east count {self.east_count[bank]}")

            # update
            if update is not None:
                command = update.entry.command
                if update.forward:
                    record = self.result_record[bank]
                else:
                    record = update.read_data
                expected_entry = self.arrival_order[command.context].popleft()
                expected_record = self.golden.words.get(command.context, 0)
                self.golden.apply(command)
                if not config.bug:
                    if update.forward and (write is None or write.entry.command.row != command.row):
                        raise ModelError(f"cycle {n}: bank {bank} forward without a matching result")
                    if expected_entry is not update.entry:
                        raise ModelError(f"cycle {n}: context {command.context:#x} merged out of order")
                    if record != expected_record:
                        raise ModelError(f"cycle {n}: context {command.context:#x} merged a stale record")
                outcome = fm.update(record, command.first, command.end, command.last)
                verdict = fm.verdict_word(command.tag, command.context, outcome)
                self.result_record[bank] = outcome.record
                write_next[bank] = Write(update.entry, outcome.record, verdict)

            # write and verdict lane
            if write is not None:
                if not bist_owns:
                    self.sram[bank][write.entry.command.row] = write.record
                vlane_next[bank] = (write.verdict, write.entry)

            # queue and east buffer inputs
            if self.lane[bank] is not None:
                entry = self.lane[bank]
                queue.append(entry)
                self.arrival_order.setdefault(entry.command.context, deque()).append(entry)
                if len(queue) > config.queue_depth:
                    raise ModelError(f"cycle {n}: bank {bank} queue overflow")

        # east arbitration, one verdict a link from the buffer heads
        heads = [buffer[0][1].port if buffer else None for buffer in self.east_buffer]
        out_next = [None] * PORTS
        for port in range(PORTS):
            if self.verdict_count[port] > 0:
                for offset in range(BANKS):
                    bank = (self.east_pointer[port] + offset) % BANKS
                    if heads[bank] == port:
                        out_next[port] = self.east_buffer[bank].pop(0)
                        east_return_next[bank] = True
                        self.east_pointer[port] = (bank + 1) % BANKS
                        break
            self.verdict_count[port] += vrd_credit[port] - (out_next[port] is not None)
            if not 0 <= self.verdict_count[port] <= config.verdict_credits:
                raise ModelError(f"cycle {n}: link {port} verdict count {self.verdict_count[port]}")
        for bank in range(BANKS):
            if self.vlane[bank] is not None:
                self.east_buffer[bank].append(self.vlane[bank])
                if len(self.east_buffer[bank]) > config.east_depth:
                    raise ModelError(f"cycle {n}: bank {bank} east buffer overflow")

        # credit conservation
        for bank in range(BANKS if not config.bug else 0):
            held = (self.east_count[bank] + east_return_next[bank] + (update_next[bank] is not None)
                    + (write_next[bank] is not None) + (vlane_next[bank] is not None)
                    + len(self.east_buffer[bank]))
            if held != config.east_depth:
                raise ModelError(f"cycle {n}: bank {bank} holds {held} east credits")
            held = (slot_count_next[bank] + slot_return_next[bank] + (lane_next[bank] is not None)
                    + len(self.queue[bank]))
            if held != config.queue_depth:
                raise ModelError(f"cycle {n}: bank {bank} holds {held} queue slots")
        for port in range(PORTS if not config.bug else 0):
            held = (core_credits_next[port] + credit_pulse_next[port] + (sends[port] is not None)
                    + len(self.buffer[port]) + self.grant_left)
            if held != config.port_depth:
                raise ModelError(f"cycle {n}: link {port} holds {held} command credits")
            held = self.verdict_count[port] + (out_next[port] is not None) + len(self.vrd_returns[port])
            if held != config.verdict_credits:
                raise ModelError(f"cycle {n}: link {port} holds {held} verdict credits")

        # clock edge
        self.core_credits = core_credits_next
        self.credit_pulse = credit_pulse_next
        self.in_reg = sends
        self.slot_count = slot_count_next
        self.slot_return = slot_return_next
        self.lane = lane_next
        self.update_stage = update_next
        self.write_stage = write_next
        self.vlane = vlane_next
        self.east_return = east_return_next
        self.out_reg = out_next
        self.cycle += 1

    def idle(self):
        return (self.phase == "run" and not self.grant_left and not self.reset_left
                and not any(self.in_reg) and not any(self.buffer) and not any(self.lane)
                and not any(self.queue) and not any(self.update_stage)
                and not any(self.write_stage) and not any(self.vlane)
                and not any(self.east_buffer) and not any(self.out_reg))


def throughput(config, traffic, cycles, warmup):
    engine = Engine(config, traffic)
    for _ in range(warmup):
        engine.step()
    start = len(engine.verdicts)
    issues = list(engine.issues)
    for _ in range(cycles):
        engine.step()
    delivered = len(engine.verdicts) - start
    latency = [cycle - entry.sent for cycle, _, _, entry in engine.verdicts[start:]]
    bank_rate = [(engine.issues[bank] - issues[bank]) / cycles for bank in range(BANKS)]
    return {
        "rate": delivered / cycles,
        "latency": sum(latency) / max(1, len(latency)),
        "bank_rate": bank_rate,
        "max_wait": engine.max_wait,
        "max_passes": engine.max_passes,
    }


def uniform_job(job):
    config, seed, cycles, warmup = job
    return throughput(config, RandomTraffic(seed), cycles, warmup)


def single_latency(config):
    command = fm.Command(0x2A5, 0, 100, False, 7)
    engine = Engine(config, ListTraffic([(3, 1, command)]))
    for _ in range(40):
        engine.step()
    (cycle, port, word, entry), = engine.verdicts
    return cycle - entry.sent


def table(cycles, warmup, seeds, threads):
    jobs = []
    keys = []
    for east_depth in (6, 4):
        for second_entry in (False, True):
            for queue_depth in range(4, 9):
                config = Config(queue_depth=queue_depth, east_depth=east_depth, second_entry=second_entry)
                for seed in range(seeds):
                    jobs.append((config, seed + 1, cycles, warmup))
                    keys.append((east_depth, second_entry, queue_depth))
    with Pool(threads) as pool:
        results = pool.map(uniform_job, jobs)
    rates = {}
    latency = {}
    for key, result in zip(keys, results):
        rates.setdefault(key, []).append(result["rate"])
        latency.setdefault(key, []).append(result["latency"])

    lines = []
    lines.append("Uniform random contexts, four links at full rate, verdict credits returned at once.")
    lines.append(f"Commands a cycle, mean of {seeds} seeds of {cycles} cycles after {warmup} cycles of warm-up;")
    lines.append("mean latency from send to verdict in cycles in parentheses.")
    lines.append("")
    header = f"{'east':>4}  {'dispatch':<12}" + "".join(f"{'depth ' + str(d):>15}" for d in range(4, 9))
    lines.append(header)
    for east_depth in (6, 4):
        for second_entry in (False, True):
            policy = "second entry" if second_entry else "head only"
            row = f"{east_depth:>4}  {policy:<12}"
            for queue_depth in range(4, 9):
                key = (east_depth, second_entry, queue_depth)
                rate = sum(rates[key]) / len(rates[key])
                mean_latency = sum(latency[key]) / len(latency[key])
                row += f"{rate:>9.3f} ({mean_latency:4.1f})"
            lines.append(row)
    lines.append("")

    lines.append("One context, all commands to one bank (updates a cycle at that bank):")
    for east_depth in (6, 4):
        for queue_depth in (4, 6):
            config = Config(queue_depth=queue_depth, east_depth=east_depth)
            four = throughput(config, RandomTraffic(1, contexts=[0x123]), cycles // 4, warmup)
            one = throughput(config, RandomTraffic(1, ports=[2], contexts=[0x123]), cycles // 4, warmup)
            lines.append(f"  east {east_depth}, depth {queue_depth}: four links {four['bank_rate'][3]:.3f}, "
                         f"one link {one['bank_rate'][3]:.3f}")
    lines.append("")
    lines.append(f"Uncontended latency from send to verdict: {single_latency(Config())} cycles")
    return "\n".join(lines) + "\n", rates


def self_check():
    """Directed checks of the cycle model itself; returns the count and the failures."""
    failures = []
    latency = single_latency(Config())
    if latency != 9:
        failures.append(f"uncontended latency {latency}, expected 9")
    for queue_depth in (4, 6):
        result = throughput(Config(queue_depth=queue_depth), RandomTraffic(5, contexts=[0x123]), 2000, 200)
        if result["bank_rate"][3] < 0.999:
            failures.append(f"one-context stream at depth {queue_depth}: {result['bank_rate'][3]:.3f} a cycle")
    # two contexts of one bank, so reads, forwards and the forward limit all occur
    result = throughput(Config(), RandomTraffic(6, contexts=[0x005, 0x00D]), 4000, 200)
    if result["max_passes"] != 2:
        failures.append(f"forward limit reached {result['max_passes']} passes, expected 2")
    throughput(Config(second_entry=True), RandomTraffic(7), 4000, 200)
    return 5, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", help="write the throughput table to this file")
    parser.add_argument("--check", action="store_true", help="run the directed checks")
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--forward-limit", type=int, default=2)
    args = parser.parse_args()

    status = 0
    if args.check:
        count, failures = self_check()
        for failure in failures:
            print("FAIL", failure)
        print(f"{count - len(failures)} passed, {len(failures)} failed")
        status |= bool(failures)
    if args.table:
        text, rates = table(args.cycles, args.warmup, args.seeds, args.threads)
        Path(args.table).write_text(text)
        print(text, end="")
        head_only = sum(rates[(6, False, 6)]) / args.seeds
        if head_only < 3.0:
            print(f"head-only dispatch at depth 6 misses 3.0 by {3.0 - head_only:.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
