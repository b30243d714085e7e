#!/usr/bin/env python3
import argparse
import signal
import sys
from dataclasses import dataclass, field

DEMOD_BITS = 11
FRAME_BITS = 8
DEMOD_SPREAD = 512
DEMOD_STEP = (-192, 64)
FRAME_SPREAD = 96
MAX_SYMBOLS = 256
CRC_RESIDUE = 0xF0B8


PEAKS = {}


class BoundError(AssertionError):
    pass


def peak(name, value):
    if value > PEAKS.get(name, -1):
        PEAKS[name] = value


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(value):
    return max(-128, min(127, value))


def require(condition, text):
    if not condition:
        raise BoundError(text)


def modulo_max(values, bits):
    # pairwise compare as in the hardware: m1 replaces m0 when sext(m1 - m0) > 0
    best = values[0]
    for value in values[1:]:
        if sext(value - best, bits) > 0:
            best = value
    return best


def checked_max(wrapped, exact, bits, where):
    limit = 1 << (bits - 1)
    peak("%s candidate difference" % where.split()[0], max(exact) - min(exact))
    require(max(exact) - min(exact) < limit,
            "%s: candidates %d apart" % (where, max(exact) - min(exact)))
    best = modulo_max([wrap(v, bits) for v in wrapped], bits)
    require(best == wrap(max(exact), bits), "%s: modulo compare picked a different value" % where)
    return best, max(exact)


# demodulator trellis, state s = 4u + p

def level(u):
    return 1 if u == 0 else -1


def demod_tables():
    successors = []
    for s in range(8):
        p, u = s & 3, s >> 2
        row = []
        for b in (0, 1):
            u_next = u if b else 1 - u
            d_next = level(u_next)
            p_next = (p + d_next) % 4
            row.append((4 * u_next + p_next, ((2 * p + d_next) % 8) >> 1))
        successors.append(row)
    predecessors = [[None, None] for _ in range(8)]
    for s in range(8):
        for b in (0, 1):
            s_next, e = successors[s][b]
            predecessors[s_next][b] = (s, e)
    return successors, predecessors


SUCCESSORS, PREDECESSORS = demod_tables()


def half_states(k, h):
    p = (k + h) % 2
    return [p, p + 2, 4 + p, 6 + p]


def correlations(i, q):
    return (i + q, -i + q, -i - q, i - q)


FLAG = (0, 1, 1, 1, 1, 1, 1, 0)
FLAG_COST_MAX = 255


@dataclass
class DemodResult:
    x: list
    c: int
    d_exact: int
    forward: list
    backward: list
    flags: tuple = None
    costs: list = None


def flag_costs(x):
    # cost of reading the flag at k..k+7: the soft values that disagree with it, summed and saturated.
    # The end flag's last bit may lie beyond the burst, where it costs nothing.
    costs = []
    for k in range(len(x) - 6):
        total = 0
        for j, bit in enumerate(FLAG):
            value = x[k + j] if k + j < len(x) else 0
            total += max(0, -value) if bit else max(0, value)
        costs.append(min(total, FLAG_COST_MAX))
    return costs


def flag_search(x):
    # the pair of non-overlapping flags with the lowest summed cost, the earliest start and then the
    # earliest end on a tie; returns (fs, fe) or None when the burst holds no two flags
    costs = flag_costs(x)
    best = None
    for s in range(len(costs)):
        for e in range(s + 8, len(costs)):
            total = costs[s] + costs[e]
            if best is None or total < best[0]:
                best = (total, s, e)
    if best is None:
        return None, costs
    return (best[1] + 7, best[2]), costs


def demod_pass(i_samples, q_samples, apriori):
    n = len(i_samples)
    bits = DEMOD_BITS

    # forward recursion
    metrics = [0] * 8
    exact = [0] * 8
    forward = [list(metrics)]
    forward_exact = [list(exact)]
    half_max = [0, 0]
    half_max_exact = [0, 0]
    d_sum = 0
    for k in range(n):
        corr = correlations(i_samples[k], q_samples[k])
        a = apriori[k]
        new_metrics = [0] * 8
        new_exact = [0] * 8
        for s in range(8):
            (s0, e), (s1, _) = PREDECESSORS[s]
            g0 = corr[e]
            g1 = corr[e] + a
            new_metrics[s], new_exact[s] = checked_max(
                [metrics[s0] + g0, metrics[s1] + g1],
                [exact[s0] + g0, exact[s1] + g1], bits, "demod forward k=%d s=%d" % (k, s))
        metrics, exact = new_metrics, new_exact
        forward.append(list(metrics))
        forward_exact.append(list(exact))

        delta = [0, 0]
        for h in (0, 1):
            states = half_states(k + 1, h)
            values = [exact[s] for s in states]
            peak("demod half spread", max(values) - min(values))
            require(max(values) - min(values) <= DEMOD_SPREAD,
                    "demod forward k=%d half %d spread %d" % (k + 1, h, max(values) - min(values)))
            best = modulo_max([metrics[s] for s in states], bits)
            require(best == wrap(max(values), bits), "demod forward k=%d half max" % (k + 1))
            delta[h] = sext(best - half_max[h], bits)
            require(delta[h] == max(values) - half_max_exact[h], "demod forward k=%d half delta" % (k + 1))
            peak("demod half max step", abs(delta[h]))
            require(DEMOD_STEP[0] <= delta[h] <= DEMOD_STEP[1],
                    "demod forward k=%d half %d step %d" % (k + 1, h, delta[h]))
            half_max[h] = best
            half_max_exact[h] = max(values)
        d_sum += delta[0] - delta[1]

    d_exact = max(exact[s] for s in half_states(n, 0)) - max(exact[s] for s in half_states(n, 1))
    require(d_sum == d_exact, "demod half difference %d != %d" % (d_sum, d_exact))
    peak("demod half difference", abs(d_exact))
    require(-(1 << 16) <= d_sum < (1 << 16), "demod half difference overflows 17 bits")
    c = 0 if d_sum >= 0 else 1

    # backward recursion and soft output
    metrics = [0] * 8
    exact = [0] * 8
    backward = [None] * (n + 1)
    backward[n] = list(metrics)
    x = [0] * n
    for k in range(n - 1, -1, -1):
        corr = correlations(i_samples[k], q_samples[k])
        a = apriori[k]
        stored = forward[k]
        stored_exact = forward_exact[k]

        reference = (k + c) % 2
        reference_next = (k + 1 + c) % 2
        best = [None, None]
        for s in half_states(k, c):
            a_rel = sext(stored[s] - stored[reference], bits)
            require(a_rel == stored_exact[s] - stored_exact[reference], "demod soft k=%d A'" % k)
            for b in (0, 1):
                s_next, e = SUCCESSORS[s][b]
                b_rel = sext(metrics[s_next] - metrics[reference_next], bits)
                require(b_rel == exact[s_next] - exact[reference_next], "demod soft k=%d B'" % k)
                total = a_rel + corr[e] + b * a + b_rel
                peak("demod soft S", abs(total))
                require(-2048 <= total < 2048, "demod soft k=%d S out of 12 bits" % k)
                if best[b] is None or total > best[b]:
                    best[b] = total
        x[k] = sat8(best[1] - best[0] - a)

        new_metrics = [0] * 8
        new_exact = [0] * 8
        for s in range(8):
            (s0, e0), (s1, e1) = SUCCESSORS[s]
            g0 = corr[e0]
            g1 = corr[e1] + a
            new_metrics[s], new_exact[s] = checked_max(
                [metrics[s0] + g0, metrics[s1] + g1],
                [exact[s0] + g0, exact[s1] + g1], bits, "demod backward k=%d s=%d" % (k, s))
        metrics, exact = new_metrics, new_exact
        for h in (0, 1):
            values = [exact[s] for s in half_states(k, h)]
            peak("demod half spread", max(values) - min(values))
            require(max(values) - min(values) <= DEMOD_SPREAD,
                    "demod backward k=%d half %d spread %d" % (k, h, max(values) - min(values)))
        backward[k] = list(metrics)

    flags, costs = flag_search(x)
    return DemodResult(x, c, d_exact, forward, backward, flags, costs)


# frame trellis, state r = run of ones

@dataclass
class FrameResult:
    y: list
    h: list
    forward: list
    backward: list


def frame_pass(x, window):
    n = len(x)
    bits = FRAME_BITS
    v = [value >> 3 for value in x]
    inside = [window is not None and window[0] < k < window[1] for k in range(n)]

    def check_spread(values, where):
        peak("frame spread", max(values) - min(values))
        require(max(values) - min(values) <= FRAME_SPREAD,
                "%s spread %d" % (where, max(values) - min(values)))

    # forward recursion
    metrics = [0] * 6
    exact = [0] * 6
    forward = [list(metrics)]
    forward_exact = [list(exact)]
    for k in range(n):
        where = "frame forward k=%d" % k
        new_metrics = [0] * 6
        new_exact = [0] * 6
        new_metrics[0], new_exact[0] = checked_max(metrics, exact, bits, where)
        for r in range(1, 5):
            new_metrics[r] = wrap(metrics[r - 1] + v[k], bits)
            new_exact[r] = exact[r - 1] + v[k]
        if inside[k]:
            new_metrics[5] = wrap(metrics[4] + v[k], bits)
            new_exact[5] = exact[4] + v[k]
        else:
            new_metrics[5], new_exact[5] = checked_max(
                [metrics[4] + v[k], metrics[5] + v[k]], [exact[4] + v[k], exact[5] + v[k]], bits, where)
        metrics, exact = new_metrics, new_exact
        check_spread(exact, where)
        forward.append(list(metrics))
        forward_exact.append(list(exact))

    # backward recursion and soft output
    metrics = [0] * 6
    exact = [0] * 6
    backward = [None] * (n + 1)
    backward[n] = list(metrics)
    y = [0] * n
    h = [0] * n
    for k in range(n - 1, -1, -1):
        where = "frame backward k=%d" % k
        stored = forward[k]
        stored_exact = forward_exact[k]
        a_rel = [sext(stored[r] - stored[0], bits) for r in range(6)]
        b_rel = [sext(metrics[r] - metrics[0], bits) for r in range(6)]
        require(a_rel == [stored_exact[r] - stored_exact[0] for r in range(6)], where + " A'")
        require(b_rel == [exact[r] - exact[0] for r in range(6)], where + " B'")
        allowed = range(5) if inside[k] else range(6)
        one = max(a_rel[r] + v[k] + b_rel[min(r + 1, 5)] for r in allowed)
        zero = max(a_rel[r] + b_rel[0] for r in range(6))
        soft = one - zero
        y[k] = sat8(8 * (soft - v[k]))
        h[k] = 1 if x[k] + 8 * (soft - v[k]) > 0 else 0

        new_metrics = [0] * 6
        new_exact = [0] * 6
        for r in range(6):
            wrapped = [metrics[0]]
            values = [exact[0]]
            if not (r == 5 and inside[k]):
                wrapped.append(metrics[min(r + 1, 5)] + v[k])
                values.append(exact[min(r + 1, 5)] + v[k])
            new_metrics[r], new_exact[r] = checked_max(wrapped, values, bits, where)
        metrics, exact = new_metrics, new_exact
        check_spread(exact, where)
        backward[k] = list(metrics)

    return FrameResult(y, h, forward, backward)


# check: flag hunt, destuffing, CRC, payload

@dataclass
class CheckResult:
    passed: bool = False
    end_seen: bool = False
    abort: bool = False
    fs: int = 0
    fe: int = 0
    plen: int = 0
    crc: int = 0xFFFF
    payload: list = field(default_factory=list)


def check_scan(hard, flags):
    # destuffing and CRC of the bits strictly between the flags that the flag search chose
    result = CheckResult()
    if flags is None:
        return result
    result.fs, result.fe = flags
    result.end_seen = True
    ones = 0
    crc = 0xFFFF
    stream = []
    for n in range(result.fs + 1, result.fe):
        bit = hard[n]
        if ones == 5 and bit == 1:
            result.abort = True
            break
        if ones == 5:
            ones = 0
            continue
        ones = ones + 1 if bit else 0
        stream.append(bit)
        flip = (crc ^ bit) & 1
        crc >>= 1
        if flip:
            crc ^= 0x8408

    result.crc = crc
    result.plen = len(stream) - 16
    result.passed = (not result.abort and crc == CRC_RESIDUE and result.plen % 8 == 0
                     and 8 <= result.plen <= 224)
    if result.passed:
        words = [0] * ((result.plen + 31) // 32)
        for m in range(result.plen):
            words[m // 32] |= stream[m] << (m % 32)
        result.payload = words
    return result


# iterations

@dataclass
class DecodeResult:
    passed: bool
    iterations: int
    check: CheckResult
    history: list


def decode(i_words, q_words, cap, keep=False):
    n = len(i_words)
    i_samples = [value >> 4 for value in i_words]
    q_samples = [value >> 4 for value in q_words]
    history = []
    y = [0] * n
    hard = None
    flags = None
    for iteration in range(1, cap + 1):
        record = {"iteration": iteration, "window": None, "check": None}
        if iteration >= 2:
            result = check_scan(hard, flags)
            record["check"] = result
            if result.passed:
                history.append(record)
                return DecodeResult(True, iteration - 1, result, history)
        apriori = list(y) if iteration >= 2 else [0] * n
        require(all(-128 <= value <= 0 for value in apriori), "a-priori value out of [-128, 0]")
        demod = demod_pass(i_samples, q_samples, apriori)
        flags = demod.flags
        record["window"] = flags
        frame = frame_pass(demod.x, flags)
        y, hard = frame.y, frame.h
        if keep:
            record.update(apriori=apriori, demod=demod, frame=frame)
        history.append(record)
    result = check_scan(hard, flags)
    history.append({"iteration": cap + 1, "window": None, "check": result, "final": True})
    return DecodeResult(result.passed, cap, result, history)


# sample words and the loader

def signed10(value):
    return sext(value, 10)


def unpack_sample(word):
    return {
        "i": signed10(word),
        "q": signed10(word >> 10),
        "channel": (word >> 20) & 3,
        "beam": (word >> 22) & 0x3F,
        "first": (word >> 28) & 1,
        "last": (word >> 29) & 1,
    }


def pack_sample(i, q, channel, beam, first, last):
    return (wrap(i, 10) | wrap(q, 10) << 10 | (channel & 3) << 20 | (beam & 0x3F) << 22
            | (first & 1) << 28 | (last & 1) << 29)


@dataclass
class Burst:
    number: int
    channel: int
    beam: int
    i: list
    q: list


def load_bursts(words):
    bursts = []
    malformed = 0
    state = "idle"
    current = None
    for word in words:
        sample = unpack_sample(word)
        if sample["first"]:
            if state == "open":
                malformed += 1
            current = {"channel": sample["channel"], "beam": sample["beam"], "i": [], "q": []}
            state = "open"
        elif state == "idle":
            malformed += 1
            state = "discard"
        if state == "open":
            if len(current["i"]) == MAX_SYMBOLS:
                malformed += 1
                state = "discard"
            else:
                current["i"].append(sample["i"])
                current["q"].append(sample["q"])
        if sample["last"]:
            if state == "open":
                bursts.append(Burst(len(bursts) % 256, current["channel"], current["beam"],
                                    current["i"], current["q"]))
            state = "idle"
    return bursts, malformed


def header_word(burst, result):
    return (result.check.plen | result.iterations << 8 | burst.channel << 11 | burst.beam << 13
            | burst.number << 24)


@dataclass
class Expected:
    messages: list
    counters: tuple
    results: list


def run_block(words, cap):
    bursts, malformed = load_bursts(words)
    messages = []
    results = []
    failed = 0
    for burst in bursts:
        result = decode(burst.i, burst.q, cap)
        results.append((burst, result))
        if result.passed:
            messages.append([header_word(burst, result)] + result.check.payload)
        else:
            failed += 1
    return Expected(messages, (len(bursts), len(messages), failed, malformed), results)


# hex files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


def stimulus_words(cap, samples):
    return [cap, len(samples)] + list(samples)


def expected_words(messages):
    flat = [word for message in messages for word in message]
    return [len(messages), len(flat)] + flat


def read_stimulus(path):
    words = read_hex(path)
    return words[0], words[2:2 + words[1]]


# trace

def trace(path, index, backward=False, out=sys.stdout):
    cap, samples = read_stimulus(path)
    bursts, _ = load_bursts(samples)
    if not 0 <= index < len(bursts):
        raise SystemExit("burst index %d out of range (%d bursts)" % (index, len(bursts)))
    burst = bursts[index]
    n = len(burst.i)
    result = decode(burst.i, burst.q, cap, keep=True)
    out.write("burst %d  N %d  channel %d  beam %d  cap %d\n"
              % (burst.number, n, burst.channel, burst.beam, cap))

    def check_line(label, check):
        out.write("%s fs %d fe %d flags %d abort %d pass %d P %d crc %04x\n"
                  % (label, check.fs, check.fe, check.end_seen, check.abort, check.passed, check.plen,
                     check.crc))

    for record in result.history:
        if record["check"] is not None:
            check_line("check   it %d" % (record["iteration"] - 1), record["check"])
        if "demod" not in record:
            continue
        demod, frame = record["demod"], record["frame"]
        window = record["window"]
        out.write("iter %d  c %d  D %d  window %s\n" % (
            record["iteration"], demod.c, demod.d_exact,
            "%d..%d" % window if window else "none"))
        out.write("   k  demod A_k (s0..s7)                     a    x   frame A_k (r0..r5)  y    h\n")
        for k in range(n):
            line = "%4d  %s  %3d %4d   %s  %4d %d" % (
                k, " ".join("%03x" % m for m in demod.forward[k]), record["apriori"][k],
                demod.x[k], " ".join("%02x" % m for m in frame.forward[k]), frame.y[k], frame.h[k])
            if backward:
                line += "   B %s  %s" % (" ".join("%03x" % m for m in demod.backward[k + 1]),
                                         " ".join("%02x" % m for m in frame.backward[k + 1]))
            out.write(line + "\n")
        out.write("   N  %s\n" % " ".join("%03x" % m for m in demod.forward[n]))
    out.write("result %s iterations %d P %d\n"
              % ("pass" if result.passed else "FAIL", result.iterations, result.check.plen))


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description="AISD reference model.")
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace", help="print one burst's iterations step by step")
    trace_parser.add_argument("stimulus", help="NAME.stim.hex")
    trace_parser.add_argument("burst", type=int, help="burst number (bursts handed to an engine, from 0)")
    trace_parser.add_argument("--backward", action="store_true",
                              help="add the backward metrics B_{k+1} of both passes")
    run_parser = commands.add_parser("run", help="decode a stimulus file and print the outcome")
    run_parser.add_argument("stimulus")
    args = parser.parse_args()

    if args.command == "trace":
        trace(args.stimulus, args.burst, args.backward)
    else:
        cap, samples = read_stimulus(args.stimulus)
        expected = run_block(samples, cap)
        for burst, result in expected.results:
            print("burst %3d  N %3d  %s  P %d" % (burst.number, len(burst.i),
                  "it %d" % result.iterations if result.passed else "FAIL", result.check.plen))
        print("BURSTS %d MESSAGES %d FAILED %d MALFORMED %d" % expected.counters)


if __name__ == "__main__":
    main()
