#!/usr/bin/env python3
"""Reference model of tdmd stepping B0: A0 with the three late changes behind CONTROL."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import tdmd_model as a0  # noqa: E402
from tdmd_model import (  # noqa: E402
    ADDR_STATUS, MASK24, derotate, expect_lines, parse_symbol, read_lines, sat, strip, table_cos_sin)

ADDR_CONTROL = 0x02C
ERASE_EN = 0x1
LOST_EN = 0x2
OVERLAY_EN = 0x4
CONTROL_MASK = ERASE_EN | LOST_EN | OVERLAY_EN
# Bits 0 and 2 have clk_dmd copies, bit 1 lives on pclk alone.
COPIED = ERASE_EN | OVERLAY_EN
STEPPING = 0xB0
STATUS_LOST = (5, 7)

# Steppings that B0 stands in for, with CONTROL set from the start
AS_STEPPING = {"a0": 0x0, "a1": ERASE_EN | LOST_EN, "a2": CONTROL_MASK}


def erased(y_i, y_q, width):
    threshold = 1 << (width - 5)
    return abs(y_i) < threshold or abs(y_q) < threshold


class Config(a0.Config):
    """A0's configuration registers and CONTROL."""

    def __init__(self, values=None):
        super().__init__(values)
        self.values.setdefault(ADDR_CONTROL, 0)

    def copy(self):
        return Config(self.values)

    @property
    def control(self):
        return self.values[ADDR_CONTROL]


class Datapath(a0.Datapath):
    """A0's datapath with the erasure gate and the overlay gate, each switched by its clk_dmd copy."""

    def __init__(self, number, width, table):
        # Symbols erased and overlay LLRs gated, and the symbols that either
        # gate would have changed whatever its enable
        self.erasures = 0
        self.gated = 0
        self.erasable = 0
        self.gatable = 0
        super().__init__(number, width, table)

    def symbol(self, sample_i, sample_q, slot, frame, config):
        """Process one accepted symbol. Returns whether it was kept."""
        # Rotation check
        if slot != self.expected_slot:
            self.slot_error = True
            return False
        self.expected_slot = (slot + 1) & 3

        width = self.width
        carrier = self.carriers[slot]

        # L0 and L1
        cosine, sine = table_cos_sin(self.table, carrier.phase)
        y_i, y_q = derotate(sample_i, sample_q, cosine, sine)

        # L2, with the erasure on the D side of the error register
        z_r, z_i = strip(y_i, y_q)
        error = z_i - carrier.offset if z_i >= 0 else z_i + carrier.offset
        if not -(1 << (width + 1)) <= error < (1 << (width + 1)):
            raise AssertionError("error register overflow")
        if erased(y_i, y_q, width):
            self.erasable += 1
            if config.control & ERASE_EN:
                error = 0
                self.erasures += 1

        # L3
        loop = config.loop(self.number)
        kp_shift = loop & 0x1F
        ki_shift = (loop >> 8) & 0x1F
        error24 = error << (22 - width)
        ki = 0 if ki_shift >= 24 else error24 >> ki_shift
        kp = 0 if kp_shift >= 24 else error24 >> kp_shift
        carrier.frequency = (carrier.frequency + ki) & MASK24
        carrier.phase = (carrier.phase + carrier.frequency + kp) & MASK24

        # Estimator. The overlay gate takes the lock bit that the carrier's
        # previous symbol left, since this symbol's update lands on the same
        # edge as its LLR.
        locked = carrier.lock
        carrier.amplitude += ((z_r << 8) - carrier.amplitude) >> 6
        carrier.offset = ((carrier.amplitude >> 8) * config.offset_gain) >> 8
        carrier.noise += ((abs(error) << 4) - carrier.noise) >> 6
        level = carrier.noise >> 4
        if level < config.lock_on:
            carrier.lock = 1
        elif level > config.lock_off:
            carrier.lock = 0

        # Demapper
        base0 = sat((y_i * config.base_gain) >> (width + 1), 15)
        base1 = sat((y_q * config.base_gain) >> (width + 1), 15)
        overlay = sat((z_i * config.overlay_gain) >> (width + 1), 15)
        if not locked:
            self.gatable += overlay != 0
            if config.control & OVERLAY_EN:
                overlay = 0
                self.gated += 1

        self.diversity.accept(slot, frame, base0, base1, overlay, config.early)
        return True


class Tdmd(a0.Tdmd):
    """Both datapaths, the APB registers with CONTROL, the clk_dmd copies and the lock-loss flags."""

    def __init__(self, width=14, control=0):
        super().__init__(width)
        self.registers = Config()
        self.copies = Config()
        self.registers.values[ADDR_CONTROL] = control & CONTROL_MASK
        self.copies.values[ADDR_CONTROL] = control & COPIED
        self.datapaths = [Datapath(k, width, self.table) for k in range(2)]
        # Lock summaries as the pclk side last saw them, falls not yet taken
        # into the flags, and every change of a summary as (datapath, kept
        # symbols so far, value, cause).
        self.lock_seen = [0, 0]
        self.fell = [0, 0]
        self.lost = [0, 0]
        self.kept = [0, 0]
        self.lock_events = []

    @property
    def lost_en(self):
        return bool(self.registers.control & LOST_EN)

    def counter(self, name):
        return sum(getattr(datapath, name) for datapath in self.datapaths)

    @property
    def erasures(self):
        return self.counter("erasures")

    @property
    def gated(self):
        return self.counter("gated")

    # Symbols and lock summaries

    def symbol(self, port, sample_i, sample_q, slot, frame):
        if self.datapaths[port].symbol(sample_i, sample_q, slot, frame, self.copies):
            self.kept[port] += 1
            self.follow_lock(port, self.datapaths[port].lock_summary(), "symbol")

    def follow_lock(self, port, summary, cause):
        if summary == self.lock_seen[port]:
            return
        self.lock_events.append((port, self.kept[port], summary, cause))
        if not summary and self.lost_en:
            self.fell[port] = 1
        self.lock_seen[port] = summary

    def flag_cycle(self, clear=0):
        """One pclk cycle of the lock-loss flags. A fall in the same cycle as a clear wins."""
        for port, bit in enumerate(STATUS_LOST):
            self.lost[port] = int(self.fell[port] or (self.lost[port] and not clear >> bit & 1))
            self.fell[port] = 0

    def clear_flags(self):
        self.fell = [0, 0]
        self.lost = [0, 0]

    # Resets

    def reset_datapaths(self):
        super().reset_datapaths()
        for port in range(2):
            self.follow_lock(port, 0, "reset")

    def reset_registers(self):
        """presetn: the APB registers, CONTROL and the flags. The clk_dmd copies keep their values."""
        self.registers = Config()
        self.clear_flags()

    # APB

    def write(self, address, data):
        """APB write. Returns pslverr."""
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == ADDR_CONTROL:
            value = data & CONTROL_MASK
            if not value & LOST_EN:
                self.clear_flags()
            self.registers.values[ADDR_CONTROL] = value
            self.copies.values[ADDR_CONTROL] = value & COPIED
            return False
        if address == ADDR_STATUS:
            if not self.lost_en:
                return True
            # Falls before the write are taken in an earlier cycle than its clear.
            self.flag_cycle()
            self.flag_cycle(data)
            return False
        return super().write(address, data)

    def read(self, address):
        """APB read. Returns (prdata, pslverr)."""
        if address & 0xFFC == ADDR_CONTROL:
            return self.control(), False
        return super().read(address)

    def control(self):
        enables = self.registers.control
        in_force = self.copies.control & COPIED | enables & LOST_EN
        return STEPPING << 24 | in_force << 8 | enables

    def status(self):
        value = super().status()
        if self.lost_en:
            self.flag_cycle()
            for port, bit in enumerate(STATUS_LOST):
                value |= self.lost[port] << bit
        return value


class Runner(a0.Runner):
    """Executes script commands on B0's model.

    With rewrite set, CONTROL is written again after every presetn, as
    firmware that runs B0 as A2 does.
    """

    def __init__(self, width, symbols, control=0, rewrite=False):
        super().__init__(width, symbols)
        self.model = Tdmd(width, control)
        self.control = control
        self.rewrite = rewrite

    def execute(self, fields):
        super().execute(fields)
        if self.rewrite and fields[0] == "reset_apb":
            self.model.write(ADDR_CONTROL, self.control)
        # A reset_dmd line may name a write of CONTROL that the bench makes
        # while the domain is held, after the summaries have fallen. The reload
        # at the release then takes the written bits 0 and 2.
        if fields[0] == "reset_dmd" and len(fields) == 7:
            if int(fields[5], 16) & 0xFFC != ADDR_CONTROL:
                raise ValueError("a write inside rst_dmd_n must be of CONTROL")
            self.model.write(ADDR_CONTROL, int(fields[6], 16))


# Case folders

def read_params(folder):
    return dict(line.split()[:2] for line in read_lines(os.path.join(folder, "params.txt")))


def check_case(folder, stepping="b0"):
    """Replay a case folder and compare it with its expected words and reads.

    A folder of B0 runs as written. A folder of another stepping runs with
    CONTROL set for it from the start and after every presetn.
    """
    params = read_params(folder)
    problems = []
    made_for = params.get("stepping", params.get("respin", "a0"))
    if made_for != stepping:
        return ["params.txt gives %s, not %s" % (made_for, stepping)]
    control = AS_STEPPING.get(stepping, 0)
    symbols = [[parse_symbol(line) for line in read_lines(os.path.join(folder, "sym%d.txt" % port))]
               for port in range(2)]
    runner = Runner(int(params["derot_width"]), symbols, control, rewrite=stepping != "b0")
    for line in read_lines(os.path.join(folder, "script.txt")):
        fields = line.split()
        runner.execute(fields)
        if fields[0] == "read":
            value = runner.reads[-1]
            data, mask = int(fields[2], 16), int(fields[3], 16)
            if value & mask != data:
                problems.append("%s: model reads %08x" % (line, value))
    if runner.model.pending():
        problems.append("script ends with a late symbol waiting")
    for name in ("erasures", "gated"):
        if name in params and int(params[name]) != getattr(runner.model, name):
            problems.append("params.txt gives %s %s, model %d" % (params[name], name, getattr(runner.model, name)))
    for port in range(2):
        expected = read_lines(os.path.join(folder, "expect%d.txt" % port))
        actual = expect_lines(runner.model.lane(port))
        if expected != actual:
            for index, (want, got) in enumerate(zip(expected, actual)):
                if want != got:
                    problems.append("expect%d.txt word %d: file %s, model %s" % (port, index, want, got))
                    break
            else:
                problems.append("expect%d.txt has %d lines, model %d" % (port, len(expected), len(actual)))
    return problems


def same_stream(folder, other):
    """A B0 folder gives the symbols and words of the folder of the same run made for another stepping."""
    if not os.path.isdir(other):
        return ["no folder %s to compare with" % other]
    problems = []
    for name in ("sym0.txt", "sym1.txt", "expect0.txt", "expect1.txt"):
        if read_lines(os.path.join(folder, name)) != read_lines(os.path.join(other, name)):
            problems.append("%s differs from %s" % (name, other))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Replay case folders through B0's model.")
    parser.add_argument("--as", dest="stepping", choices=("b0",) + tuple(AS_STEPPING), default="b0",
                        help="stepping the folders were made for; a0 runs B0 with CONTROL at 0, a1 with "
                             "0x3 and a2 with 0x7, set from the start and after every presetn")
    parser.add_argument("--same-as", metavar="DIR",
                        help="also compare each folder's symbols and words with those of the run of its name in DIR")
    parser.add_argument("folders", nargs="+")
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.folders:
        problems = check_case(folder, arguments.stepping)
        if arguments.same_as:
            problems += same_stream(folder, os.path.join(arguments.same_as, os.path.basename(os.path.normpath(folder))))
        print("%-50s %s" % (folder, "ok" if not problems else "FAILED"))
        for problem in problems:
            print("    " + problem)
        failed += bool(problems)
    print("%d of %d folders agree with B0's model as %s" % (len(arguments.folders) - failed,
                                                             len(arguments.folders), arguments.stepping))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
