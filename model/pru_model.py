"""Transaction-level reference model of the packet rebuild unit."""

import re
from collections import deque
from dataclasses import dataclass

HANDLES = 512
CELLS = 1024
HEADER_MAX = 56
ID_VALUE = 0x70727531
AGING_DEFAULT = 32768
AGING_MIN = 4096

REGISTERS = {
    0x00: "ID", 0x04: "CONTROL", 0x08: "AGING_PERIOD", 0x0C: "STATUS", 0x10: "ERRORS", 0x14: "FREE_CELLS",
    0x18: "FREE_HANDLES", 0x1C: "CREDITS_OWED", 0x20: "DROP_STATUS", 0x40: "ING_PACKETS", 0x44: "EGR_PACKETS",
    0x48: "HDR_WORDS", 0x4C: "HDR_BAD", 0x50: "HDR_OVERFLOW", 0x54: "HDR_LOST", 0x58: "DROPS", 0x5C: "RECLAIMS",
    0x60: "ING_ERRORS", 0x64: "REALIGNS",
}
COUNTERS = ["ING_PACKETS", "EGR_PACKETS", "HDR_WORDS", "HDR_BAD", "HDR_OVERFLOW", "HDR_LOST", "DROPS", "RECLAIMS",
            "ING_ERRORS", "REALIGNS"]

# ERRORS bits, each set by the event that its counter counts
ERROR_BITS = ["HDR_OVERFLOW", "REALIGNS", "ING_ERRORS", "HDR_BAD", "RECLAIMS"]

# Risk of a framed word: sent in a realignment window, or sent without a credit
RISK_NONE = 0
RISK_REALIGN = 1
RISK_OVERFLOW = 2

# Words framed this many cycles before a core reset may still arrive after it
IN_FLIGHT = 40


def mix32(value):
    x = value & 0xFFFFFFFF
    x ^= x >> 16
    x = (x * 0x7FEB352D) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x846CA68B) & 0xFFFFFFFF
    x ^= x >> 16
    return x


def stream(seed, length):
    """Bytes of the testbench's stream named by seed."""
    data = bytearray()
    for step in range((length + 3) // 4):
        data += mix32(seed ^ ((step * 0x9E3779B9) & 0xFFFFFFFF)).to_bytes(4, "little")
    return bytes(data[:length])


def fnv(data):
    value = 0x811C9DC5
    for byte in data:
        value = ((value ^ byte) * 0x01000193) & 0xFFFFFFFF
    return value


@dataclass
class Packet:
    handle: int
    length: int
    seed: int
    error: int
    state: str = "waiting"
    header_length: int = 0
    header_seed: int = 0
    drop: bool = False
    risk: int = RISK_NONE
    reload: int = 0
    framed: int = -1

    def egress_bytes(self):
        return stream(self.header_seed, self.header_length) + stream(self.seed, self.length)


class Rebuild:
    """Follows a run's inputs and judges the outputs logged with them.

    A packet's state is waiting (no header accepted), maybe (its header was framed at a risk and may be lost),
    accepted or lost. Egress order is the order of accepted headers, and a maybe packet is accepted when it appears on
    egress or lost when a later packet appears first. When the block is idle every waiting or lost packet has been
    reclaimed by the aging scrub.
    """

    def __init__(self):
        self.mismatches = []
        self.line = 0
        self.cycle = 0
        self.core_reset_cycle = -1
        self.checked = False
        self.recent_frames = deque()
        self.clear()

    def fail(self, text):
        self.mismatches.append((self.line, text))

    def clear(self):
        self.packets = {}
        self.expected = []
        self.count = dict.fromkeys(COUNTERS, 0)
        self.lost_bound = 0
        self.restarts = 0
        self.first_handle = True
        self.error_base = dict.fromkeys(ERROR_BITS, 0)
        self.rebase = set()
        self.reload = 0
        self.framed_since_reload = 0
        self.overflow_since_reload = 0
        self.idle = False
        self.errors_read = None
        self.registers = {"CONTROL": 1, "AGING_PERIOD": AGING_DEFAULT}
        self.unknown = set()

    # Inputs
    def reset(self, domain, level):
        if domain != "core":
            return
        if level == 0:
            self.clear()
            self.core_reset_cycle = self.cycle
            self.lost_bound = sum(1 for cycle in self.recent_frames if cycle > self.cycle - IN_FLIGHT)

    def ingress(self, handle, length, seed, error):
        # A handle is free once its payload has been read, which the transcript does not show, so only a
        # reissue before its header can have reached the block is wrong
        old = self.packets.get(handle)
        if old is not None and old.state == "accepted" and old in self.expected and self.cycle - old.framed < 8:
            self.fail(f"handle {handle} reissued before its header reached the block")
        if self.first_handle and handle != 0:
            self.fail(f"first handle after core reset is {handle}, not 0")
        self.first_handle = False
        self.packets[handle] = Packet(handle, length, seed, error)
        self.count["ING_PACKETS"] += 1
        if error:
            self.count["ING_ERRORS"] += 1

    def ingress_error(self):
        self.count["ING_ERRORS"] += 1

    def header(self, handle, header_length, drop, seed, risk):
        self.framed_since_reload += 1
        self.recent_frames.append(self.cycle)
        while len(self.recent_frames) > 64:
            self.recent_frames.popleft()
        packet = self.packets.get(handle)
        waiting = packet is not None and packet.state == "waiting"

        # Checks in the order of the interface
        if risk != RISK_NONE and not waiting:
            self.lost_bound += 1
            return
        if header_length > HEADER_MAX or not waiting:
            self.count["HDR_BAD"] += 1
            return
        packet.header_length = header_length
        packet.header_seed = seed
        packet.drop = drop
        packet.risk = risk
        packet.reload = self.reload
        packet.framed = self.cycle
        if risk != RISK_NONE:
            if risk == RISK_REALIGN:
                self.lost_bound += 1
            packet.state = "maybe"
            self.expected.append(packet)
            return
        packet.state = "accepted"
        self.count["HDR_WORDS"] += 1
        if drop or packet.error:
            self.count["DROPS"] += 1
        else:
            self.expected.append(packet)

    def lose(self, packet):
        packet.state = "lost"
        if packet.risk == RISK_OVERFLOW:
            self.count["HDR_OVERFLOW"] += 1
            if packet.reload == self.reload:
                self.overflow_since_reload += 1

    def restart(self, level):
        if level == 1:
            self.restarts += 1

    def partner_reload(self):
        self.reload += 1
        self.framed_since_reload = 0
        self.overflow_since_reload = 0

    def write(self, address, data, requested):
        name = REGISTERS.get(address & 0xFFFC)
        if requested < self.core_reset_cycle:
            self.unknown.add(name)
            return
        if name in ("CONTROL", "AGING_PERIOD"):
            self.registers[name] = data & 1 if name == "CONTROL" else data
            self.unknown.discard(name)
        elif name == "ERRORS":
            for bit, counter in enumerate(ERROR_BITS):
                if data >> bit & 1:
                    self.rebase.add(counter)

    def abandon(self, address, write):
        name = REGISTERS.get(address & 0xFFFC)
        if write:
            self.unknown.add(name)

    # Outputs
    def egress(self, length, hash_value):
        self.count["EGR_PACKETS"] += 1
        for index, packet in enumerate(self.expected):
            data = packet.egress_bytes()
            if len(data) == length and fnv(data) == hash_value:
                for skipped in self.expected[:index]:
                    self.lose(skipped)
                del self.expected[:index + 1]
                if packet.state == "maybe":
                    packet.state = "accepted"
                    self.count["HDR_WORDS"] += 1
                return
            if packet.state != "maybe":
                break
        if self.expected:
            head = self.expected[0]
            self.fail(f"egress packet of {length} bytes is not handle {head.handle} "
                      f"({head.header_length} header and {head.length} payload bytes)")

            # A packet out of order is taken from its place, so one fault gives one mismatch
            for index, packet in enumerate(self.expected):
                data = packet.egress_bytes()
                if len(data) == length and fnv(data) == hash_value:
                    del self.expected[index]
                    if packet.state == "maybe":
                        packet.state = "accepted"
                        self.count["HDR_WORDS"] += 1
                    break
        else:
            self.fail(f"egress packet of {length} bytes while none is expected")

    def finish(self, credits):
        for packet in self.expected:
            if packet.state == "maybe":
                self.lose(packet)
            else:
                self.fail(f"handle {packet.handle} was expected on egress and never left")
        self.expected = []
        self.count["RECLAIMS"] = self.count["ING_PACKETS"] - self.count["HDR_WORDS"]
        expected_credits = self.framed_since_reload - self.overflow_since_reload
        if credits != expected_credits:
            self.fail(f"{credits} credits returned since the last restart, expected {expected_credits}")
        self.idle = True
        self.checked = True

    def read(self, address, data, requested):
        name = REGISTERS.get(address & 0xFFFC)
        if name is None:
            if data != 0:
                self.fail(f"unmapped address {address:04x} reads {data:08x}")
            return
        if name in self.rebase:
            self.error_base[name] = data
            self.rebase.discard(name)
        if name == "ID" and data != ID_VALUE:
            self.fail(f"ID reads {data:08x}")
        if name in self.registers:
            value = self.registers[name]
            ambiguous = name in self.unknown or requested < self.core_reset_cycle
            short = name == "AGING_PERIOD" and value < AGING_MIN and data == AGING_MIN
            if not ambiguous and data != value and not short:
                self.fail(f"{name} reads {data}, expected {value}")

            # Only a write in flight over a core reset leaves the value open. A read acknowledged just
            # before the reset may return the value that the reset then clears.
            if name in self.unknown:
                self.registers[name] = data
                self.unknown.discard(name)
        if not self.idle:
            return

        # Counters of an idle block
        expected = {"FREE_CELLS": CELLS, "FREE_HANDLES": HANDLES, "CREDITS_OWED": 0, "STATUS": 4}
        expected.update({key: value for key, value in self.count.items() if key not in ("HDR_LOST", "REALIGNS")})
        if name in expected and data != expected[name]:
            self.fail(f"{name} reads {data} when idle, expected {expected[name]}")
        if name == "HDR_LOST" and data > self.lost_bound:
            self.fail(f"HDR_LOST reads {data}, at most {self.lost_bound} words were lost")
        if name == "REALIGNS":
            self.count["REALIGNS"] = data
            if data not in (self.restarts, self.restarts + 1):
                self.fail(f"REALIGNS reads {data} after {self.restarts} restarts")
        if name == "ERRORS":
            self.errors_read = data
        if name == "DROP_STATUS":
            dropped = self.count["DROPS"] + self.count["RECLAIMS"] > 0
            if bool(data >> 31) != dropped or (dropped and (data >> 9 & 3) == 0):
                self.fail(f"DROP_STATUS reads {data:08x} after {self.count['DROPS']} drops and "
                          f"{self.count['RECLAIMS']} reclaims")

    def end_of_reads(self):
        if self.errors_read is not None:
            expected = 0
            for bit, counter in enumerate(ERROR_BITS):
                if self.count[counter] > self.error_base[counter]:
                    expected |= 1 << bit
            if self.errors_read != expected:
                self.fail(f"ERRORS reads {self.errors_read:02x}, its counters give {expected:02x}")
            self.errors_read = None
        self.idle = False


# A transcript has one event a line, "@CYCLE KIND FIELD=VALUE ...", with cycles of core_clk. Hexadecimal fields are
# seed, hash, a and d; the others are decimal.
#
#   RESET core|rx0..rx3|reg 0|1       reset asserted (0) or released (1)                          input
#   ING h= len= seed= err=            payload and its handle; err 1 cut by an SOP, 2 over 144 beats  input, output
#   INGERR                            a beat without SOP outside a payload moved                  input
#   HDR h= hlen= drop= seed= risk=    header word framed; risk 1 near a realignment, 2 no credit  input
#   RELOAD                            the partner saw hnd_restart fall and holds 64 credits       input
#   RESTART 0|1 credits=              hnd_restart fell or rose; credits since the last such line  output
#   EGR len= hash=                    egress packet length and FNV-1a of its bytes                output
#   REG W a= d= q=                    register write completed, requested at cycle q              input
#   REG R a= d= q=                    register read completed, requested at cycle q               output
#   REG X a= w= d=                    access abandoned by a register reset                        input
#   IDLE credits=                     the block drained; the REG R lines that follow are judged   output
#
# The header bytes are the stream of the header seed, the payload bytes that of the payload seed. Other lines are
# notes and are skipped.
EVENT = re.compile(r"^@(\d+) ([A-Z]+)(.*)$")


def parse(text):
    positional = []
    values = {}
    for item in text.split():
        if "=" in item:
            key, value = item.split("=", 1)
            values[key] = value
        else:
            positional.append(item)
    return positional, values


def run(lines):
    """Runs the model over transcript lines and returns its mismatches as (line, text)."""
    model = Rebuild()
    for number, text in enumerate(lines, 1):
        match = EVENT.match(text.strip())
        if not match:
            continue
        model.line = number
        model.cycle = int(match.group(1))
        kind = match.group(2)
        positional, values = parse(match.group(3))
        if model.idle and kind != "REG":
            model.end_of_reads()
        if kind == "RESET":
            model.reset(positional[0], int(positional[1]))
        elif kind == "ING":
            model.ingress(int(values["h"]), int(values["len"]), int(values["seed"], 16), int(values["err"]))
        elif kind == "INGERR":
            model.ingress_error()
        elif kind == "HDR":
            model.header(int(values["h"]), int(values["hlen"]), values["drop"] == "1", int(values["seed"], 16),
                         int(values["risk"]))
        elif kind == "RELOAD":
            model.partner_reload()
        elif kind == "RESTART":
            model.restart(int(positional[0]))
        elif kind == "EGR":
            model.egress(int(values["len"]), int(values["hash"], 16))
        elif kind == "REG":
            address = int(values["a"], 16)
            data = int(values["d"], 16)
            requested = int(values.get("q", model.cycle))
            if positional[0] == "W":
                model.write(address, data, requested)
            elif positional[0] == "R":
                model.read(address, data, requested)
            else:
                model.abandon(address, values.get("w") == "1")
        elif kind == "IDLE":
            model.finish(int(values["credits"]))
    if model.idle:
        model.end_of_reads()
    if not model.checked:
        model.fail("the run never reached an idle check")
    return model.mismatches
