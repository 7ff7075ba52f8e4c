import heapq
import math

import numpy as np

# FRAME AND RING
SYMBOL_LENGTH = 1096
PREFIX_LENGTH = 72
USEFUL_LENGTH = 1024
RING_SIZE = 4096
RING_GUARD = 256
WINDOW_AHEAD = 1032
TABLE_SIZE = 1024
SLOTS = 8

# PACKET TYPES
SEGMENTS = 0x10
GAINS = 0x20
SCHEDULE = 0x30
CONTROL = 0x40
PACKET_LENGTHS = {SEGMENTS: 8, GAINS: 4, SCHEDULE: 2, CONTROL: 0}
REPLICA_HEADER = 0xA5
REPLICA_BEATS = 1 + SLOTS * USEFUL_LENGTH // 16
RESULT_HEADER = 0xC0

# RESULT FLAGS
FLAG_WINDOW_OVERWRITTEN = 0x01
FLAG_REPLICA_MISSING = 0x02
FLAG_REPORT_OVERRUN = 0x04
FLAG_TIMEBASE_LOST = 0x08
FLAG_BAD_PACKET = 0x10
FLAG_RESET = 0x20

# NOMINAL TIMING, IN SAMPLES OF THE DFE STREAM
CORE_CYCLES_PER_SAMPLE = 1.0e9 / 122.88e6
SWITCH_CYCLES = 24
SLOT_SAMPLES = (USEFUL_LENGTH + SWITCH_CYCLES) / CORE_CYCLES_PER_SAMPLE
SKIP_SAMPLES = SWITCH_CYCLES / CORE_CYCLES_PER_SAMPLE
READY_LAG = 4
LOOP_SAMPLES = 600 / CORE_CYCLES_PER_SAMPLE
EVAL_SAMPLES = 25
CFG_BEAT_SAMPLES = 4 / CORE_CYCLES_PER_SAMPLE
REP_BEAT_SAMPLES = 2 / CORE_CYCLES_PER_SAMPLE
RES_BEAT_SAMPLES = 4 / CORE_CYCLES_PER_SAMPLE
HAZARD_MARGIN = 40


class ModelError(Exception):
    pass


# BIT HELPERS
def mask(bits):
    return (1 << bits) - 1


def wrap(value, bits):
    return value & mask(bits)


def signed(value, bits):
    value &= mask(bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def sincos_table():
    cosine = []
    sine = []
    for m in range(TABLE_SIZE):
        angle = 2.0 * math.pi * (m + 0.5) / TABLE_SIZE
        cosine.append(round_half_away(16383.0 * math.cos(angle)))
        sine.append(round_half_away(16383.0 * math.sin(angle)))
    return cosine, sine


COSINE, SINE = sincos_table()
COSINE_ARRAY = np.array(COSINE, dtype=np.int64)
SINE_ARRAY = np.array(SINE, dtype=np.int64)


# STATE TABLE ENTRIES
DELAY_FIELDS = (("d0", 0, 48), ("d1", 48, 40), ("d2", 88, 32), ("r0", 120, 32),
                ("r1", 152, 24), ("ref", 176, 16))
PHASE_FIELDS = (("p0", 0, 40), ("p1", 40, 40), ("p2", 80, 32), ("f0", 112, 40),
                ("f1", 152, 32), ("fr", 184, 24), ("ref", 208, 16))
GAINS_FIELDS = (("start", 0, 8), ("g_d1", 8, 5), ("g_d2", 16, 5), ("g_p1", 24, 5),
                ("g_p2", 32, 5), ("enable", 40, 1))
LOOP_FIELDS = (("corr_d", 0, 48), ("rate_d", 48, 48), ("corr_p", 96, 40),
               ("freq_p", 136, 40), ("start", 176, 8))

KIND_DELAY_A = 0
KIND_PHASE_A = 1
KIND_DELAY_B = 2
KIND_PHASE_B = 3
KIND_GAINS = 4
KIND_LOOP = 5


def pack_entry(fields, **values):
    entry = 0
    for name, low, width in fields:
        entry |= wrap(values.get(name, 0), width) << low
    return entry


def unpack_entry(fields, entry):
    return {name: (entry >> low) & mask(width) for name, low, width in fields}


# CONFIGURATION PACKETS
def config_header(kind, slot=0, low=0):
    return (kind << 56) | (slot << 48) | low


def entry_words(entry):
    return [(entry >> (64 * i)) & mask(64) for i in range(4)]


def packet_beats(words):
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def segments_packet(slot, delay_entry, phase_entry):
    words = [config_header(SEGMENTS, slot)] + entry_words(delay_entry) + entry_words(phase_entry)
    return packet_beats(words)


def gains_packet(slot, gains_entry):
    return packet_beats([config_header(GAINS, slot)] + entry_words(gains_entry))


def schedule_packet(first_abs, first_sym, sat_mask, m_sym, p_sym, k_occ):
    second = (wrap(first_sym, 16) | (sat_mask << 16) | (m_sym << 24) | (p_sym << 32)
              | (k_occ << 40))
    return packet_beats([config_header(SCHEDULE), wrap(first_abs, 48), second])


def control_packet(run, clear=0):
    return packet_beats([config_header(CONTROL, 0, (clear << 1) | run)])


def parse_config_packet(beats):
    header = beats[0][0]
    kind = (header >> 56) & 0xFF
    slot = (header >> 48) & 0xFF
    if kind not in PACKET_LENGTHS:
        return None
    if len(beats) != PACKET_LENGTHS[kind] + 1:
        return None
    if kind in (SEGMENTS, GAINS) and slot > 7:
        return None
    words = [data for data, _ in beats[1:]]
    return kind, slot, header, words


def split_packets(beats):
    packets = []
    current = []
    for data, last in beats:
        current.append((data, last))
        if last:
            packets.append(current)
            current = []
    if current:
        raise ModelError("stream ends inside a packet")
    return packets


# REPLICA PACKETS
def replica_packet(symbol, bits_i, bits_q, header=REPLICA_HEADER):
    words = [(header << 24) | wrap(symbol, 16)]
    weights = np.left_shift(np.int64(1), 2 * np.arange(16, dtype=np.int64))
    for slot in range(SLOTS):
        if bits_i[slot] is None:
            words += [0] * (USEFUL_LENGTH // 16)
            continue
        pairs = (np.asarray(bits_i[slot], dtype=np.int64) + 2 * np.asarray(bits_q[slot], dtype=np.int64))
        words += [int(word) for word in (pairs.reshape(-1, 16) * weights).sum(axis=1)]
    return packet_beats(words)


def parse_replica_packet(beats):
    if len(beats) != REPLICA_BEATS:
        return None
    header = beats[0][0]
    if (header >> 24) & 0xFF != REPLICA_HEADER:
        return None
    symbol = header & 0xFFFF
    words = np.array([data for data, _ in beats[1:]], dtype=np.int64).reshape(SLOTS, USEFUL_LENGTH // 16)
    shifts = 2 * np.arange(16, dtype=np.int64)
    bits_i = ((words[:, :, None] >> shifts) & 1).reshape(SLOTS, USEFUL_LENGTH)
    bits_q = ((words[:, :, None] >> (shifts + 1)) & 1).reshape(SLOTS, USEFUL_LENGTH)
    return symbol, bits_i, bits_q


# REPLICA PORT AT A RESET
# The point of a reset is given by four counts of replica beats taken at the
# port: up to its closing edge, the last div2 edge on which a beat can
# transfer, and up to one, two and three div2 edges before it. For a core
# reset the closing edge is the first div2 edge that sees the core's hold,
# for a div2 reset alone the fourth div2 edge after rst_div2_n falls. A
# core reset at the same time as a div2 reset is modelled as a core reset.
#
# A core reset that falls while a div2 reset is in progress is modelled as a
# core reset when its hold reaches the port on the sixth div2 edge or
# earlier, with the counts taken at that edge and the three div2 edges
# before it. No beat transfers after the fourth edge, so the counts there
# repeat. A later hold finds the writer already in its reset, and
# DIV2_THEN_CORE applies the div2 reset's rule and then empties the buffers.
CORE = "core"
DIV2 = "div2"
DIV2_THEN_CORE = "div2 then core"
ALL = "all"


# Position of the beat at which the port finds a replica packet bad, or
# None for a good packet. The header shows a wrong type and a one-beat
# packet, the beat with an early tlast a short packet, and beat 512 without
# tlast an overlong one.
def replica_defect(beats):
    if (beats[0][0] >> 24) & 0xFF != REPLICA_HEADER or len(beats) == 1:
        return 0
    if len(beats) < REPLICA_BEATS:
        return len(beats) - 1
    if len(beats) > REPLICA_BEATS:
        return REPLICA_BEATS - 1
    return None


# The packets that the reset cuts, the first packet whose header comes after
# the closing edge, and the sticky flags that the cut sets.
#
# At a core reset a good packet is finished when its tlast came three div2
# edges before the closing edge, since the port sends the commit two edges
# after the tlast and the hold blocks it from the closing edge on. A bad
# packet ends on the edge after its tlast, so it is finished when the tlast
# came two edges before. Any other packet with its header taken by the
# closing edge is cut, a header still waiting for a buffer included. A cut
# packet sets the reset flag, and the bad-packet flag when its header is bad
# or the beat that shows its length error came two edges before the closing
# edge or earlier.
#
# A div2 reset alone finishes every packet whose tlast came by the closing
# edge, and the writer enters its reset two div2 edges later. A commit still
# due then is sent, and its packet sets the reset flag as well.
def replica_cut(packets, taken, domain=CORE):
    closing, one_before, two_before, three_before = taken
    if not closing >= one_before >= two_before >= three_before >= 0:
        raise ModelError("beat counts %r do not grow towards the closing edge" % (taken,))
    cut = []
    flags = 0
    start = 0
    for number, beats in enumerate(packets):
        if start >= closing:
            return cut, number, flags
        end = start + len(beats)
        defect = replica_defect(beats)
        if domain == CORE:
            finished = end <= (three_before if defect is None else two_before)
            seen = defect is not None and (defect == 0 or start + defect < two_before)
        else:
            finished = end <= closing
            seen = defect is not None and start + defect < closing
            if finished and defect is None and end > one_before:
                flags |= FLAG_RESET
        if not finished:
            cut.append(number)
            flags |= FLAG_RESET
            if seen:
                flags |= FLAG_BAD_PACKET
        start = end
    return cut, len(packets), flags


# The packets written after the reset, as (number, buffer, symbol), the
# packet whose header then waits while nothing frees a buffer, and the
# sticky flags that the replica port sets. A core reset empties both
# buffers, so buffer 0 is filled first. After a div2 reset alone only the
# buffers that were free take packets.
def replica_reset(packets, taken, domain=CORE, free=(0, 1)):
    cut, first, flags = replica_cut(packets, taken, domain)
    written = []
    waiting = None
    for number in range(first, len(packets)):
        if len(written) == len(free):
            waiting = number
            break
        parsed = parse_replica_packet(packets[number])
        if parsed is None:
            flags |= FLAG_BAD_PACKET
        else:
            written.append((number, free[len(written)], parsed[0]))
    return written, waiting, flags


# PREDICTOR
def predict(delay_entry, phase_entry, gains_entry, loop_entry, symbol, symbol_start, written=True):
    delay = unpack_entry(DELAY_FIELDS, delay_entry)
    phase = unpack_entry(PHASE_FIELDS, phase_entry)
    gains = unpack_entry(GAINS_FIELDS, gains_entry)
    loop = unpack_entry(LOOP_FIELDS, loop_entry)
    dn_delay = signed(symbol - delay["ref"], 16)
    dn_phase = signed(symbol - phase["ref"], 16)

    value = delay["d0"] + signed(delay["d1"], 40) * dn_delay + signed(delay["d2"], 32) * dn_delay * dn_delay
    delay_value = signed(value, 48)
    if written and loop["start"] == gains["start"]:
        corr_d = signed(loop["corr_d"], 48)
        corr_p = loop["corr_p"]
    else:
        corr_d = 0
        corr_p = 0

    start_fx = wrap((symbol_start + PREFIX_LENGTH) * (1 << 28) + delay_value + corr_d, 76)
    start_int = start_fx >> 28
    start_frac = start_fx & mask(28)
    position0 = ((start_int & 0xFFF) << 28) | start_frac
    step = wrap((1 << 28) + signed(delay["r0"], 32) + signed(delay["r1"], 24) * dn_delay, 40)
    phase0 = wrap(phase["p0"] + signed(phase["p1"], 40) * dn_phase
                  + signed(phase["p2"], 32) * dn_phase * dn_phase + corr_p, 40)
    freq0 = wrap(signed(phase["f0"], 40) + signed(phase["f1"], 32) * dn_phase, 40)
    frate = wrap(signed(phase["fr"], 24), 40)
    return {
        "start_int": start_int,
        "start_frac": start_frac,
        "position0": position0,
        "step": step,
        "phase0": phase0,
        "freq0": freq0,
        "frate": frate,
        "delay": delay_value,
        "corr_d": corr_d,
        "corr_p": corr_p,
    }


# RESAMPLER
def farrow(x_m1, x0, x1, x2, mu):
    c1 = x1 - x_m1
    c2 = 2 * x_m1 - 5 * x0 + 4 * x1 - x2
    c3 = -x_m1 + 3 * x0 - 3 * x1 + x2
    t2 = ((c3 * mu) >> 12) + c2
    t1 = ((t2 * mu) >> 12) + c1
    t0 = ((t1 * mu) >> 12) + 2 * x0
    return np.clip(t0 >> 1, -32768, 32767)


def ring_positions(position0, step, count=USEFUL_LENGTH):
    k = np.arange(count, dtype=np.int64)
    positions = (position0 + k * step) & mask(40)
    return (positions >> 28) & 0xFFF, (positions >> 16) & 0xFFF


def resample(ring_i, ring_q, position0, step):
    index, mu = ring_positions(position0, step)
    taps = [(index + offset) & (RING_SIZE - 1) for offset in (-1, 0, 1, 2)]
    y_i = farrow(*[ring_i[t] for t in taps], mu)
    y_q = farrow(*[ring_q[t] for t in taps], mu)
    return y_i, y_q


# DEROTATOR
def nco_indices(phase0, freq0, frate, count=USEFUL_LENGTH):
    k = np.arange(count, dtype=np.int64)
    freq = freq0 + k * frate
    freq = ((freq + (1 << 39)) & mask(40)) - (1 << 39)
    increments = freq >> 8
    offsets = np.concatenate(([0], np.cumsum(increments[:-1])))
    phase = (phase0 + offsets) & mask(40)
    return phase >> 30


def derotate(y_i, y_q, phase0, freq0, frate):
    index = nco_indices(phase0, freq0, frate, len(y_i))
    cosine = COSINE_ARRAY[index]
    sine = SINE_ARRAY[index]
    real = y_i * cosine + y_q * sine
    imag = y_q * cosine - y_i * sine
    return real >> 17, imag >> 17


# CORRELATOR
def lane_offsets(lags):
    return np.arange(lags, dtype=np.int64) - lags // 2


def correlate(d_i, d_q, bits_i, bits_q, lags):
    sign_i = 1 - 2 * np.asarray(bits_i, dtype=np.int64)
    sign_q = 1 - 2 * np.asarray(bits_q, dtype=np.int64)
    k = np.arange(USEFUL_LENGTH, dtype=np.int64)
    index = (k[None, :] - lane_offsets(lags)[:, None]) % USEFUL_LENGTH
    replica_i = sign_i[index]
    replica_q = sign_q[index]
    acc_i = (replica_i * d_i[None, :] + replica_q * d_q[None, :]).sum(axis=1)
    acc_q = (replica_i * d_q[None, :] - replica_q * d_i[None, :]).sum(axis=1)
    return wrap_array(acc_i, 26), wrap_array(acc_q, 26)


# Lane sums as the accumulation receives them when a core reset falls into
# their transfer: the lane in transfer is taken once more for each step lost
# in the reset, and the last lanes are never taken.
def cut_transfer(acc_i, acc_q, lane, lost):
    order = np.concatenate((np.arange(lane + 1), np.full(lost, lane), np.arange(lane + 1, len(acc_i) - lost)))
    return np.asarray(acc_i)[order], np.asarray(acc_q)[order]


def wrap_array(values, bits):
    half = 1 << (bits - 1)
    return ((values + half) & mask(bits)) - half


def lane_product(d_i, d_q, bit_i, bit_q):
    a = d_i + d_q
    b = d_i - d_q
    return {
        (0, 0): (a, -b),
        (1, 0): (-b, -a),
        (0, 1): (b, a),
        (1, 1): (-a, b),
    }[(bit_i, bit_q)]


# LOOP DISCRIMINATORS
def restoring_divide(numerator, denominator, width):
    remainder = 0
    quotient = 0
    for bit in range(width - 1, -1, -1):
        remainder = (remainder << 1) | ((numerator >> bit) & 1)
        quotient <<= 1
        if remainder >= denominator:
            remainder -= denominator
            quotient |= 1
    return quotient


def scaled_ratio(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = restoring_divide(abs(numerator) << 15, denominator, 50)
    if numerator < 0:
        quotient = -quotient
    return max(-32767, min(32767, quotient))


def magnitude(value_i, value_q):
    return abs(value_i) + abs(value_q)


def delay_discriminator(early, late):
    magnitude_early = magnitude(*early)
    magnitude_late = magnitude(*late)
    return scaled_ratio(magnitude_late - magnitude_early, magnitude_late + magnitude_early)


def phase_discriminator(prompt):
    prompt_i, prompt_q = prompt
    sign = 1 if prompt_i >= 0 else -1
    return scaled_ratio(sign * prompt_q, magnitude(prompt_i, prompt_q))


def loop_update(state, gains, early, prompt, late):
    e_d = delay_discriminator(early, late)
    e_p = phase_discriminator(prompt)
    rate_d = wrap(state["rate_d"] + (e_d << gains["g_d2"]), 48)
    corr_d = wrap(state["corr_d"] + (e_d << gains["g_d1"]) + rate_d, 48)
    freq_p = wrap(state["freq_p"] + (e_p << gains["g_p2"]), 40)
    corr_p = wrap(state["corr_p"] + (e_p << gains["g_p1"]) + freq_p, 40)
    updated = {"corr_d": corr_d, "rate_d": rate_d, "corr_p": corr_p, "freq_p": freq_p,
               "start": gains["start"]}
    return updated, e_d, e_p


# SCHEDULE ITEMS
class Item:
    def __init__(self, **fields):
        self.__dict__.update(fields)


def schedule_items(schedule):
    slots = [s for s in range(SLOTS) if (schedule["sat_mask"] >> s) & 1]
    occasion = 0
    index = 0
    while True:
        for m in range(schedule["m_sym"]):
            offset = occasion * schedule["p_sym"] + m
            symbol = wrap(schedule["first_sym"] + offset, 16)
            symbol_start = wrap(schedule["first_abs"] + wrap(symbol - schedule["first_sym"], 16) * SYMBOL_LENGTH, 48)
            last_in_occasion = m == schedule["m_sym"] - 1
            gap = schedule["p_sym"] - schedule["m_sym"] + 1
            next_step = gap if last_in_occasion else 1
            after_step = gap if (m + 1) % schedule["m_sym"] == schedule["m_sym"] - 1 else 1
            # An empty sat_mask still steps through the occasions.
            for position, slot in enumerate(slots or [None]):
                yield Item(
                    index=index,
                    occasion=occasion,
                    m=m,
                    slot=slot,
                    symbol=symbol,
                    symbol_start=symbol_start,
                    first_in_symbol=position == 0,
                    last_in_symbol=position == max(len(slots), 1) - 1,
                    first_of_occasion=m == 0 and position == 0,
                    first_of_schedule=occasion == 0 and m == 0 and position == 0,
                    first_in_period=m == 0 and occasion % schedule["k_occ"] == 0,
                    last_in_occasion=last_in_occasion,
                    last_in_period=last_in_occasion and occasion % schedule["k_occ"] == schedule["k_occ"] - 1,
                    taken_over=False,
                    kept=(0, next_step, next_step + after_step),
                )
                index += 1
        occasion += 1


# BLOCK MODEL
class PrpModel:
    """Block behaviour at the ports, driven by packet send points on the sample time axis.

    Times are counts of samples sent by the testbench. Control timing inside the block
    is nominal, so every timing-dependent choice is recorded as a window and packets
    that land inside one are reported by hazards().
    """

    def __init__(self, lags, samples_i, samples_q, compute=True):
        if lags % 2 or not 32 <= lags <= 96:
            raise ModelError("LAGS must be even and within 32..96")
        self.lags = lags
        self.samples_i = np.asarray(samples_i, dtype=np.int64)
        self.samples_q = np.asarray(samples_q, dtype=np.int64)
        self.total_samples = len(self.samples_i)
        self.compute = compute

        self.table = [[0] * 8 for _ in range(SLOTS)]
        self.active_set = [0] * SLOTS
        self.loop_written = [False] * SLOTS
        self.schedule = None
        self.run_flag = False
        self.running = False
        # The combined reset at power-up clears the sample counter, which
        # marks the time base as lost until firmware clears the flags.
        self.sticky = FLAG_TIMEBASE_LOST

        self.bank = np.zeros((SLOTS, lags, 2), dtype=np.int64)
        self.period_flags = [0] * SLOTS
        self.period_symbols = [0] * SLOTS
        self.skipped_last = [False] * SLOTS
        self.report_pending = [False] * SLOTS
        self.report_order = []
        self.report_tokens = {}
        self.report_busy = False

        self.buffers = [None, None]
        self.buffer_reserved = [False, False]
        self.symbol_buffer = None
        self.rep_epoch = 0
        self.rep_dropped = set()
        self.judged_header = None
        self.refused_symbol = None
        self.decided_symbol = None
        self.rep_refusals = []

        self.events = []
        self.sequence = 0
        self.now = 0.0
        self.core_free = 0.0
        self.items = None
        self.held_item = None
        self.due_item = None
        self.staged = False
        self.in_gap = False
        self.run_epoch = 0
        self.stop_request = None
        self.loop_owed = [0] * SLOTS
        self.loop_on_before = [False] * SLOTS
        self.starts = []
        self.run_time = 0.0

        self.results = []
        self.slot_log = []
        self.loop_log = []
        self.report_log = []
        self.cfg_log = []
        self.rep_log = []
        self.reset_log = []
        self.eval_windows = []
        self.loop_windows = []
        self.loop_changes = []
        self.unwaited_reads = []
        self.boundary_windows = []
        self.start_windows = []
        self.stop_windows = []
        self.stop_log = []
        self.preempted_windows = []
        self.replica_needs = []
        self.inline_hazards = []
        self.end_time = 0.0

    # EVENT QUEUE
    def post(self, time, action, *arguments):
        heapq.heappush(self.events, (time, self.sequence, action, arguments))
        self.sequence += 1

    def simulate(self, cfg_packets, rep_packets, resets=()):
        self.cfg_packets = cfg_packets
        self.rep_packets = rep_packets
        self.cfg_next = 0
        self.cfg_due = 0.0
        self.rep_next = 0
        self.rep_busy = False
        if cfg_packets:
            self.post(cfg_packets[0][0], self.cfg_send)
        if rep_packets:
            self.post(rep_packets[0][0], self.rep_try)
        for at, domain, taken in resets:
            if domain == ALL:
                self.post(at, self.combined_reset)
            else:
                self.post(at, self.domain_reset, domain, taken)
        while self.events:
            time, _, action, arguments = heapq.heappop(self.events)
            self.now = time
            action(*arguments)
        return self.results

    # CONFIGURATION STREAM
    def cfg_send(self):
        at, beats = self.cfg_packets[self.cfg_next]
        effect = self.now + len(beats) * CFG_BEAT_SAMPLES + 2
        self.cfg_due = effect
        self.post(effect, self.cfg_apply, self.cfg_next, at)
        self.cfg_next += 1
        if self.cfg_next < len(self.cfg_packets):
            self.post(max(effect, self.cfg_packets[self.cfg_next][0]), self.cfg_send)

    def cfg_apply(self, number, at):
        beats = self.cfg_packets[number][1]
        parsed = parse_config_packet(beats)
        record = {"number": number, "at": at, "effect": self.now, "bad": False,
                  "kind": (beats[0][0] >> 56) & 0xFF, "slot": (beats[0][0] >> 48) & 0xFF}
        self.cfg_log.append(record)
        if parsed is None:
            record["bad"] = True
            self.sticky |= FLAG_BAD_PACKET
            return
        kind, slot, header, words = parsed
        if kind == SEGMENTS:
            delay_entry = sum(word << (64 * i) for i, word in enumerate(words[0:4]))
            phase_entry = sum(word << (64 * i) for i, word in enumerate(words[4:8]))
            if self.active_set[slot]:
                self.table[slot][KIND_DELAY_A] = delay_entry
                self.table[slot][KIND_PHASE_A] = phase_entry
            else:
                self.table[slot][KIND_DELAY_B] = delay_entry
                self.table[slot][KIND_PHASE_B] = phase_entry
            self.active_set[slot] ^= 1
        elif kind == GAINS:
            self.table[slot][KIND_GAINS] = sum(word << (64 * i) for i, word in enumerate(words))
        elif kind == SCHEDULE:
            first_abs = words[0] & mask(48)
            second = words[1]
            record["running"] = self.running
            # Until a stop has taken effect the schedule in force is left as
            # it is. Above 64 lags the banks hold slots 0 to 4 only.
            if self.running or (self.lags > 64 and (second >> 21) & 0x7):
                record["bad"] = True
                self.sticky |= FLAG_BAD_PACKET
                return
            schedule = {
                "first_abs": first_abs,
                "first_sym": second & 0xFFFF,
                "sat_mask": (second >> 16) & 0xFF,
                "m_sym": (second >> 24) & 0xF,
                "p_sym": (second >> 32) & 0xFF,
                "k_occ": (second >> 40) & 0xFF,
            }
            if not 1 <= schedule["m_sym"] <= 14 or schedule["p_sym"] < schedule["m_sym"] or schedule["k_occ"] == 0:
                raise ModelError("schedule outside the specified ranges: %r" % schedule)
            self.schedule = schedule
        elif kind == CONTROL:
            run = header & 1
            clear = (header >> 1) & 1
            record["run"] = run
            record["clear"] = clear
            if clear:
                self.sticky = 0

            # A run before a stop has taken effect cancels it, and one while
            # the schedule runs with no stop pending changes nothing. Once
            # stopped, a run starts occasion 0 of the last SCHEDULE taken.
            if self.running and self.run_flag and not run and self.stop_request is None:
                self.stop_request = (number, self.now)
            self.run_flag = bool(run)
            if not run and self.in_gap:
                self.stop_windows.append((number, self.now, self.now))
                self.stop()
            if run and not self.running:
                if self.schedule is None:
                    raise ModelError("run without a schedule")
                self.running = True
                self.items = schedule_items(self.schedule)
                self.starts = [self.now, self.now]
                self.run_time = self.now
                # A slot of the stopped occasion that is still staged holds
                # the predictor until the sequencer takes it.
                if not self.staged:
                    self.post(self.now, self.evaluate)

    # REPLICA STREAM
    def rep_try(self):
        if self.rep_busy or self.rep_next >= len(self.rep_packets):
            return
        at, beats = self.rep_packets[self.rep_next]
        if self.now < at:
            return
        for buffer in (0, 1):
            if self.buffers[buffer] is None and not self.buffer_reserved[buffer]:
                self.buffer_reserved[buffer] = True
                self.rep_busy = True
                done = self.now + len(beats) * REP_BEAT_SAMPLES
                self.post(done, self.rep_done, self.rep_next, buffer, self.now, self.rep_epoch)
                self.rep_next += 1
                return

    def rep_done(self, number, buffer, began, epoch):
        if epoch != self.rep_epoch:
            return
        at, beats = self.rep_packets[number]
        self.buffer_reserved[buffer] = False
        self.rep_busy = False
        parsed = parse_replica_packet(beats)
        record = {"number": number, "at": at, "began": began, "done": self.now, "bad": parsed is None,
                  "symbol": beats[0][0] & 0xFFFF}
        if parsed is None:
            self.sticky |= FLAG_BAD_PACKET
            self.rep_log.append(record)
        elif self.refused_symbol == record["symbol"] or self.decided_old(record["symbol"]):
            self.refused_symbol = None
            for refusal in self.rep_refusals:
                if refusal["number"] == number and "done" not in refusal:
                    refusal.update(began=began, done=self.now)
                    break
            else:
                self.rep_refusals.append({"number": number, "at": at, "judged": self.now, "began": began,
                                          "done": self.now, "symbol": record["symbol"], "reason": "old at its commit"})
        else:
            self.refused_symbol = None
            self.rep_log.append(record)
            self.buffers[buffer] = parsed
        if self.rep_next < len(self.rep_packets):
            self.post(max(self.now, self.rep_packets[self.rep_next][0]), self.rep_try)

    def release_buffer(self, buffer):
        self.buffers[buffer] = None
        self.post(self.now, self.rep_try)

    # The packet whose header waits at the port because neither buffer is
    # free, or None. A bad header or a one-beat packet never waits.
    def waiting_header(self):
        if self.rep_busy or self.rep_next >= len(self.rep_packets):
            return None
        at, beats = self.rep_packets[self.rep_next]
        if at > self.now or len(beats) < 2 or (beats[0][0] >> 24) & 0xFF != 0xA5:
            return None
        if any(self.buffers[buffer] is None and not self.buffer_reserved[buffer] for buffer in (0, 1)):
            return None
        return self.rep_next

    # A refused packet still takes a freed buffer, and its commit leaves the
    # buffer empty. The refusal lasts until the next commit, and the number
    # must match. While the schedule goes on, a packet of the last symbol
    # decided or an older one is refused at its commit as well.
    def decided_old(self, symbol):
        return self.decided_symbol is not None and wrap(self.decided_symbol - symbol, 16) < 0x8000

    def rep_refuse(self, number, reason):
        at, beats = self.rep_packets[number]
        self.refused_symbol = beats[0][0] & 0xFFFF
        self.rep_refusals.append({"number": number, "at": at, "judged": self.now,
                                  "symbol": self.refused_symbol, "reason": reason})

    # WAITING HEADER AT A FIRST SLOT
    # Nothing is refused at the last symbol before a stop. A header that
    # waited at the schedule's first symbol is judged at the first of these
    # first slots that leaves a buffer free, so a replica sent beyond a stop
    # can never take the buffer that the new schedule's next symbol needs.
    def judge_header(self, item, number, next_symbol, after_symbol, goes_on):
        if not goes_on:
            self.judged_header = None
            return
        symbol = self.rep_packets[number][1][0][0] & 0xFFFF
        if item.first_of_schedule:
            self.judged_header = number
        if self.judged_header != number or all(content is not None for content in self.buffers):
            return
        self.judged_header = None
        held = [content[0] for content in self.buffers if content is not None]
        expected = after_symbol if next_symbol in held else next_symbol
        if symbol != expected:
            self.rep_refuse(number, "not the symbol that the kept buffer lacks")

    # RESET OF ONE DOMAIN
    # Modelled only while the block is stopped and idle. The nominal timing
    # must agree with the counts: packets before the cut complete, cut ones
    # in transfer or waiting, and none after them begun.
    def domain_reset(self, domain, taken):
        if self.running or self.staged or self.now < self.core_free or self.report_busy or self.report_order:
            raise ModelError("%s reset at sample %.1f while the block is not stopped and idle" % (domain, self.now))
        cut, first, flags = replica_cut([beats for _, beats in self.rep_packets], taken, domain)
        written = {record["number"] for record in self.rep_log}
        refused = {record["number"] for record in self.rep_refusals}
        for number in set(range(first)) - self.rep_dropped - refused:
            if (number in cut) == (number in written):
                raise ModelError("%s reset at sample %.1f: replica packet %d is %s in the nominal timing"
                                 % (domain, self.now, number, "written" if number in written else "not written"))
        if self.rep_next > first:
            raise ModelError("%s reset at sample %.1f: replica packet %d has begun" % (domain, self.now, first))
        self.rep_dropped.update(cut)
        full = sum(content is not None for content in self.buffers)

        # The DFE cannot wait, so the closed sample port loses beats. Only
        # the core reset empties the buffers, also when it follows a div2
        # reset.
        self.sticky |= FLAG_TIMEBASE_LOST | flags
        if domain in (CORE, DIV2_THEN_CORE):
            self.buffers = [None, None]
            self.symbol_buffer = None
        self.reset_log.append({"time": self.now, "domain": domain, "cut": cut, "first": first, "full": full,
                               "free": tuple(buffer for buffer in (0, 1) if self.buffers[buffer] is None)})
        self.buffer_reserved = [False, False]
        self.judged_header = None
        self.refused_symbol = None
        self.decided_symbol = None
        self.rep_epoch += 1
        self.rep_busy = False
        self.rep_next = first
        if first < len(self.rep_packets):
            self.post(max(self.now, self.rep_packets[first][0]), self.rep_try)

    # COMBINED RESET
    # All three domains in reset at once, modelled only while the block is
    # stopped and idle with no packet in transfer. The table keeps every
    # entry, but no slot's loop state counts until the loops write it again.
    # The active segment sets, the schedule, the sticky flags and both
    # replica buffers start as at power-up. The block's sample count starts
    # again from zero, and the testbench moves the first_abs of every later
    # SCHEDULE back by the samples sent before it, so the model keeps its
    # own time axis.
    def combined_reset(self):
        busy = (self.running or self.staged or self.now < self.core_free or self.report_busy or self.report_order
                or any(self.loop_owed) or self.rep_busy or self.now < self.cfg_due)
        if busy:
            raise ModelError("combined reset at sample %.1f while the block is not stopped and idle" % self.now)
        self.active_set = [0] * SLOTS
        self.loop_written = [False] * SLOTS
        self.loop_on_before = [False] * SLOTS
        self.schedule = None
        self.run_flag = False
        self.stop_request = None
        self.held_item = None
        self.items = None
        self.sticky = FLAG_TIMEBASE_LOST
        self.report_pending = [False] * SLOTS
        self.reset_log.append({"time": self.now, "domain": ALL, "cut": [], "first": self.rep_next,
                               "full": sum(content is not None for content in self.buffers), "free": (0, 1)})
        self.buffers = [None, None]
        self.buffer_reserved = [False, False]
        self.symbol_buffer = None
        self.judged_header = None
        self.refused_symbol = None
        self.decided_symbol = None
        self.rep_epoch += 1
        if self.rep_next < len(self.rep_packets):
            self.post(max(self.now, self.rep_packets[self.rep_next][0]), self.rep_try)

    # PREDICTOR
    def evaluate(self):
        # Once stopped, the take of the occasion's last slot still records
        # where the next occasion would have taken over.
        if not self.running:
            if self.items is not None:
                item = next(self.items)
                self.preempted_windows.append((self.starts[-2], self.now + EVAL_SAMPLES, item.symbol, self.run_time))
                self.items = None
            return
        if self.due_item is not None:
            return
        if self.held_item is not None:
            item = self.held_item
            self.held_item = None
        else:
            item = next(self.items)

        # Occasion o+1 takes over once the last slot of occasion o is in the
        # core and o+1 is due, that is the ring holds sample S of its first
        # symbol. Occasion 0 is in progress from the run on.
        if item.first_of_occasion and not item.taken_over:
            if item.occasion == 0:
                self.start_windows.append((self.starts[-2], self.now + EVAL_SAMPLES, item.symbol, self.run_time))
            else:
                due = item.symbol_start + 1 + READY_LAG
                if self.now < due:
                    self.due_item = item
                    self.post(due, self.occasion_due, self.run_epoch)
                    return
                earliest = self.starts[-2] if due <= self.starts[-1] else item.symbol_start
                self.boundary_windows.append((earliest, self.now + EVAL_SAMPLES, item.symbol, self.run_time))
            self.in_gap = False
            item.taken_over = True

        if item.slot is None:
            if item.symbol_start > self.total_samples:
                self.inline_hazards.append("symbol %d is due past the end of the stream" % item.symbol)
                return
            if item.last_in_occasion:
                self.post(self.now, self.occasion_staged, self.run_epoch, self.now)
            self.post(self.now, self.evaluate)
            return

        # The predictor waits for the slot's loop updates only when the
        # loop was on at the slot's evaluation before, and then until every
        # occasion that it has staged for the slot has had its update.
        slot = item.slot
        if self.loop_on_before[slot] and self.loop_owed[slot]:
            self.held_item = item
            return

        earliest = self.starts[-2]
        latest = self.now + EVAL_SAMPLES
        self.eval_windows.append((slot, item.symbol, earliest, latest, self.run_time))
        if self.active_set[slot]:
            delay_entry = self.table[slot][KIND_DELAY_B]
            phase_entry = self.table[slot][KIND_PHASE_B]
        else:
            delay_entry = self.table[slot][KIND_DELAY_A]
            phase_entry = self.table[slot][KIND_PHASE_A]
        prediction = predict(delay_entry, phase_entry, self.table[slot][KIND_GAINS],
                             self.table[slot][KIND_LOOP], item.symbol, item.symbol_start,
                             self.loop_written[slot])
        prediction["set"] = self.active_set[slot]
        prediction["loop_on"] = bool(unpack_entry(GAINS_FIELDS, self.table[slot][KIND_GAINS])["enable"])
        if not self.loop_on_before[slot]:
            self.unwaited_reads.append((slot, item.symbol, earliest, latest, delay_entry, phase_entry,
                                        self.table[slot][KIND_GAINS], item.symbol_start))
        self.loop_on_before[slot] = prediction["loop_on"]
        if item.last_in_occasion:
            self.loop_owed[slot] += 1
        ready = prediction["start_int"] + WINDOW_AHEAD + READY_LAG
        if ready > self.total_samples:
            self.inline_hazards.append("symbol %d slot %d waits for samples past the end of the stream"
                                       % (item.symbol, slot))
            return

        # The block runs on until the predictor has staged the occasion's
        # last slot, so a stop sent before then ends the schedule there.
        if item.last_in_occasion and item.last_in_symbol:
            self.post(latest, self.occasion_staged, self.run_epoch, earliest)
        start = max(ready, self.core_free, latest)
        self.staged = True
        self.post(start, self.begin, item, prediction, earliest)

    def occasion_due(self, epoch):
        if epoch != self.run_epoch or self.due_item is None:
            return
        self.held_item = self.due_item
        self.due_item = None
        self.evaluate()

    # A stop requested in the occasion takes effect, or is cancelled by a
    # later run, somewhere between the earliest staging and this one.
    def occasion_staged(self, epoch, earliest):
        if epoch != self.run_epoch:
            return
        if self.stop_request is not None:
            number, requested = self.stop_request
            self.stop_windows.append((number, max(earliest, requested), self.now))
        if self.run_flag:
            self.stop_request = None
            self.in_gap = True
        else:
            self.stop()

    def stop(self):
        self.running = False
        self.decided_symbol = None
        self.in_gap = False
        self.due_item = None
        self.held_item = None
        self.stop_request = None
        self.run_epoch += 1
        self.stop_log.append(self.now)

    # SEQUENCER AND DATAPATH
    def begin(self, item, prediction, earliest):
        slot = item.slot
        start_time = self.now
        self.starts.append(start_time)
        self.staged = False

        # The first slot of a symbol frees every buffer whose number is
        # neither the symbol's nor one of the next two symbols' of the
        # schedule, the last symbol's own buffer included. At the schedule's
        # first symbol a buffer of the symbol after next is freed as well,
        # unless the other buffer holds the next symbol.
        if item.first_in_symbol:
            waiting = self.waiting_header()
            next_symbol = wrap(item.symbol + item.kept[1], 16)
            after_symbol = wrap(item.symbol + item.kept[2], 16)
            for buffer in (0, 1):
                content = self.buffers[buffer]
                if content is not None and wrap(content[0] - item.symbol, 16) not in item.kept:
                    self.release_buffer(buffer)
            # a second buffer of the symbol's number
            contents = [self.buffers[buffer] for buffer in (0, 1)]
            if all(content is not None and content[0] == item.symbol for content in contents):
                self.release_buffer(1)
            if item.first_of_schedule:
                for buffer in (0, 1):
                    content = self.buffers[buffer]
                    other = self.buffers[1 - buffer]
                    other_next = other is not None and other[0] == next_symbol
                    if content is not None and content[0] == after_symbol and not other_next:
                        self.release_buffer(buffer)
            goes_on = self.run_flag or not item.last_in_occasion
            if waiting is not None:
                self.judge_header(item, waiting, next_symbol, after_symbol, goes_on)
            self.decided_symbol = item.symbol if goes_on else None
            self.symbol_buffer = None
            for buffer in (0, 1):
                content = self.buffers[buffer]
                if content is not None and content[0] == item.symbol:
                    self.symbol_buffer = buffer
            self.replica_needs.append((item.symbol, start_time))

        skip = 0
        written = start_time - READY_LAG
        limit = prediction["start_int"] + RING_SIZE - RING_GUARD
        if self.symbol_buffer is None:
            skip = FLAG_REPLICA_MISSING
        else:
            if abs(written - limit) < HAZARD_MARGIN:
                self.inline_hazards.append("symbol %d slot %d: ring window check within %d samples of the limit"
                                           % (item.symbol, slot, HAZARD_MARGIN))
            if written > limit:
                skip = FLAG_WINDOW_OVERWRITTEN

        shadow = None
        if skip:
            end = start_time + SKIP_SAMPLES
        else:
            end = start_time + SLOT_SAMPLES
            if self.compute:
                _, bits_i, bits_q = self.buffers[self.symbol_buffer]
                shadow = self.correlate_slot(prediction, bits_i[slot], bits_q[slot])
            else:
                shadow = (np.zeros(self.lags, dtype=np.int64), np.zeros(self.lags, dtype=np.int64))
        self.core_free = end
        if item.last_in_period:
            self.report_order.append(item.index)
        self.slot_log.append({"symbol": item.symbol, "slot": slot, "occasion": item.occasion,
                              "earliest": earliest, "start": start_time, "end": end, "skip": skip,
                              "prediction": prediction, "shadow": shadow})

        drain = self.lags * 4 / CORE_CYCLES_PER_SAMPLE if shadow is not None else 2
        self.post(end + drain, self.accumulate, item, shadow, skip)
        self.post(start_time, self.evaluate)

    def ring_window(self, start_int):
        low = start_int - 64
        ring_index = np.arange(RING_SIZE, dtype=np.int64)
        absolute = low + ((ring_index - low) & (RING_SIZE - 1))
        if absolute[absolute < start_int + WINDOW_AHEAD].min() < 0:
            raise ModelError("window reaches before the first sample")
        absolute = np.minimum(absolute, self.total_samples - 1)
        return self.samples_i[absolute], self.samples_q[absolute]

    def correlate_slot(self, prediction, bits_i, bits_q):
        index, _ = ring_positions(prediction["position0"], prediction["step"])
        span = (index[-1] - index[0]) & (RING_SIZE - 1)
        if span + 2 >= WINDOW_AHEAD - 1:
            raise ModelError("resampler step reads past the waited window")
        ring_i, ring_q = self.ring_window(prediction["start_int"])
        y_i, y_q = resample(ring_i, ring_q, prediction["position0"], prediction["step"])
        d_i, d_q = derotate(y_i, y_q, prediction["phase0"], prediction["freq0"], prediction["frate"])
        return correlate(d_i, d_q, bits_i, bits_q, self.lags)

    # COHERENT ADD
    def accumulate(self, item, shadow, skip):
        slot = item.slot
        if item.first_in_period:
            if self.report_pending[slot]:
                self.inline_hazards.append("symbol %d slot %d: first write of a period while its report is pending"
                                           % (item.symbol, slot))
            self.period_flags[slot] = 0
            self.period_symbols[slot] = 0
        self.period_flags[slot] |= skip
        self.skipped_last[slot] = bool(skip)
        if skip:
            if item.first_in_period:
                self.bank[slot] = 0
        else:
            shadow_i, shadow_q = shadow
            if item.first_in_period:
                self.bank[slot, :, 0] = wrap_array(shadow_i, 32)
                self.bank[slot, :, 1] = wrap_array(shadow_q, 32)
            else:
                self.bank[slot, :, 0] = wrap_array(self.bank[slot, :, 0] + shadow_i, 32)
                self.bank[slot, :, 1] = wrap_array(self.bank[slot, :, 1] + shadow_q, 32)
            self.period_symbols[slot] = min(255, self.period_symbols[slot] + 1)
        if item.last_in_occasion:
            self.post(self.now + LOOP_SAMPLES, self.run_loops, item)

    # LOOPS
    def run_loops(self, item):
        slot = item.slot
        self.loop_owed[slot] -= 1
        if self.held_item is not None and self.held_item.slot == slot:
            self.post(self.now, self.evaluate)
        self.loop_windows.append((slot, item.symbol, self.now))
        before = (self.table[slot][KIND_LOOP], self.loop_written[slot])
        gains = unpack_entry(GAINS_FIELDS, self.table[slot][KIND_GAINS])
        state = unpack_entry(LOOP_FIELDS, self.table[slot][KIND_LOOP])
        if state["start"] != gains["start"] or not self.loop_written[slot]:
            state = {"corr_d": 0, "rate_d": 0, "corr_p": 0, "freq_p": 0, "start": gains["start"]}
        e_d = e_p = None
        if gains["enable"] and not self.skipped_last[slot]:
            centre = self.lags // 2
            lanes = [(int(self.bank[slot, lane, 0]), int(self.bank[slot, lane, 1]))
                     for lane in (centre - 1, centre, centre + 1)]
            state, e_d, e_p = loop_update(state, gains, *lanes)
            self.table[slot][KIND_LOOP] = pack_entry(LOOP_FIELDS, **state)
            self.loop_written[slot] = True
        after = (self.table[slot][KIND_LOOP], self.loop_written[slot])
        if after != before:
            self.loop_changes.append((slot, item.symbol, self.now, before, after))
        self.loop_log.append({"symbol": item.symbol, "slot": slot, "e_d": e_d, "e_p": e_p,
                              "corr_d": signed(state["corr_d"], 48), "corr_p": state["corr_p"]})
        if item.last_in_period:
            token = {"item": item, "corr_d": state["corr_d"], "corr_p": state["corr_p"],
                     "flags": self.period_flags[slot], "symbols": self.period_symbols[slot]}
            self.report_pending[slot] = True
            self.report_tokens[item.index] = token
            self.report_next()

    # REPORT
    def report_next(self):
        if self.report_busy or not self.report_order or self.report_order[0] not in self.report_tokens:
            return
        token = self.report_tokens.pop(self.report_order.pop(0))
        self.report_busy = True
        self.report(token)

    def report(self, token):
        item = token["item"]
        slot = item.slot
        flags = token["flags"] | self.sticky
        header = ((RESULT_HEADER << 56) | (slot << 48) | (flags << 40) | (token["symbols"] << 32)
                  | (item.symbol << 16))
        words = [header, 0, (token["corr_d"] & mask(48)) | ((token["corr_p"] >> 24) << 48)]
        for lane in range(self.lags):
            words.append((wrap(int(self.bank[slot, lane, 1]), 32) << 32) | wrap(int(self.bank[slot, lane, 0]), 32))
        beats = packet_beats(words)
        self.results.extend(beats)
        duration = len(words) * RES_BEAT_SAMPLES + 2
        end = self.now + duration
        self.end_time = max(self.end_time, end)
        self.report_log.append({"symbol": item.symbol, "slot": slot, "start": self.now,
                                "end": end, "flags": flags, "symbols": token["symbols"]})
        self.post(end, self.report_done, slot)

    def report_done(self, slot):
        self.report_pending[slot] = False
        self.report_busy = False
        self.report_next()

    # TIMING HAZARDS
    def hazards(self):
        found = list(self.inline_hazards)
        margin = HAZARD_MARGIN

        def overlaps(low, high, window_low, window_high):
            return low <= window_high + margin and high >= window_low - margin

        report_windows = [(r["start"], r["end"]) for r in self.report_log]
        for record in self.cfg_log:
            low, high = record["at"], record["effect"] + 2
            name = "cfg packet %d (type 0x%02x)" % (record["number"], record["kind"])
            changes_flags = record["bad"] or (record["kind"] == CONTROL and record.get("clear"))
            if changes_flags:
                for window in report_windows:
                    if overlaps(low, high, *window):
                        found.append("%s changes a sticky flag while a report header may be sent" % name)
                        break

            # A SCHEDULE or a run near the instant that a stop takes effect
            # may come before it or after it.
            restarts = ((record["kind"] == SCHEDULE and "running" in record)
                        or (record["kind"] == CONTROL and record.get("run")))
            if restarts:
                for stop_number, window_low, window_high in self.stop_windows:
                    if record["number"] > stop_number and overlaps(low, high, window_low, window_high):
                        found.append("%s lands while a stop may be taking effect" % name)
                        break
            if record["bad"]:
                continue
            slot = record["slot"]
            if record["kind"] in (SEGMENTS, GAINS):
                for window_slot, symbol, earliest, latest, run_time in self.eval_windows:
                    if record["effect"] <= run_time:
                        continue
                    if window_slot == slot and overlaps(low, high, earliest, latest):
                        found.append("%s lands while slot %d of symbol %d may be evaluated" % (name, slot, symbol))
            if record["kind"] == GAINS:
                for window_slot, symbol, time in self.loop_windows:
                    if window_slot == slot and overlaps(low, high, time - 20, time + 20):
                        found.append("%s lands near the loop update of slot %d, symbol %d" % (name, slot, symbol))
            if record["kind"] in (CONTROL, SCHEDULE):
                for earliest, latest, symbol, run_time in self.boundary_windows:
                    if record["effect"] <= run_time:
                        continue
                    if overlaps(low, high, earliest, latest):
                        found.append("%s lands at the occasion boundary of symbol %d" % (name, symbol))

        # A slot whose loop was off at its evaluation before is evaluated
        # without waiting for its loop update, and a read near the write
        # takes the old entry or the new one. Both must predict alike.
        for slot, symbol, time, before, after in self.loop_changes:
            for read_slot, read_symbol, earliest, latest, delay, phase, gains, start in self.unwaited_reads:
                if read_slot != slot or read_symbol == symbol or not overlaps(time, time, earliest, latest):
                    continue
                old = predict(delay, phase, gains, before[0], read_symbol, start, before[1])
                new = predict(delay, phase, gains, after[0], read_symbol, start, after[1])
                if old != new:
                    found.append("slot %d of symbol %d may read its loop state before or after the update of "
                                 "symbol %d, and the two predict differently" % (slot, read_symbol, symbol))

        arrivals = {}
        for record in self.rep_log:
            if record["bad"]:
                for window in report_windows:
                    if overlaps(record["began"], record["done"], *window):
                        found.append("bad replica packet %d lands while a report header may be sent"
                                     % record["number"])
                        break
            else:
                arrivals[record["symbol"]] = record["done"]
        for symbol, need in self.replica_needs:
            if symbol in arrivals and arrivals[symbol] > need - margin:
                found.append("replica of symbol %d arrives within %d samples of its use" % (symbol, margin))
        return found


def result_lines(beats):
    return ["%017x" % ((int(last) << 64) | data) for data, last in beats]
