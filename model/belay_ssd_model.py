# Belay-SSD reference model

import numpy as np

OCCASION_RES = 703
SSS_RES = 127
DMRS_RES = 144
NR_HYPOTHESES = 336
LTE_HYPOTHESES = 31
LTE_GROUPS = 168
METRIC_MASK = (1 << 40) - 1

OPCODE_NR = 1
OPCODE_LTE = 2
OPCODE_DMRS = 3
OPCODE_RELEASE = 4
OPCODE_APPLY = 5

WORD_SSS_HIT = 1
WORD_SSS_DONE = 2
WORD_DMRS_HYP = 3
WORD_PHASOR = 4
WORD_RELEASED = 5
WORD_APPLIED = 6
WORD_ERROR = 15

ERROR_OPCODE = 1
ERROR_ANTENNAS = 2
ERROR_N2 = 3
ERROR_N_ID = 4

REGISTER_ID = 0x000
REGISTER_THRESHOLD = 0x004
REGISTER_SEGMENT = 0x008
REGISTER_STATUS = 0x00C
ID_VALUE = 0x55D00100
RESET_THRESHOLD = 0x0100
RESET_SEGMENT_CODE = 1
RESET_SHIFT = 2

DMRS_RUNS = ((0, 60), (60, 72), (72, 84), (84, 144))


# NR SSS, TS 38.211 section 7.4.2.3

def nr_m_sequences():
    x0 = [1, 0, 0, 0, 0, 0, 0]
    x1 = [1, 0, 0, 0, 0, 0, 0]
    for i in range(SSS_RES - 7):
        x0.append(x0[i + 4] ^ x0[i])
        x1.append(x1[i + 1] ^ x1[i])
    return np.array(x0, dtype=np.int64), np.array(x1, dtype=np.int64)


def nr_sss(n1, n2):
    x0, x1 = nr_m_sequences()
    m0 = 15 * (n1 // 112) + 5 * n2
    m1 = n1 % 112
    n = np.arange(SSS_RES)
    return (1 - 2 * x0[(n + m0) % SSS_RES]) * (1 - 2 * x1[(n + m1) % SSS_RES])


_nr_tables = {}


def nr_sss_table(n2):
    if n2 not in _nr_tables:
        _nr_tables[n2] = np.array([nr_sss(n1, n2) for n1 in range(NR_HYPOTHESES)])
    return _nr_tables[n2]


# LTE SSS, TS 36.211 section 6.11.2.1

def lte_base_sequences():
    s = [0, 0, 0, 0, 1]
    c = [0, 0, 0, 0, 1]
    z = [0, 0, 0, 0, 1]
    for i in range(LTE_HYPOTHESES - 5):
        s.append(s[i + 2] ^ s[i])
        c.append(c[i + 3] ^ c[i])
        z.append(z[i + 4] ^ z[i + 2] ^ z[i + 1] ^ z[i])
    return tuple(1 - 2 * np.array(x, dtype=np.int64) for x in (s, c, z))


def lte_m0_m1(n1):
    q_prime = n1 // 30
    q = (n1 + q_prime * (q_prime + 1) // 2) // 30
    m_prime = n1 + q * (q + 1) // 2
    m0 = m_prime % 31
    m1 = (m0 + m_prime // 31 + 1) % 31
    return m0, m1


def lte_sss(n1, n2, subframe):
    s_tilde, c_tilde, z_tilde = lte_base_sequences()
    m0, m1 = lte_m0_m1(n1)
    n = np.arange(LTE_HYPOTHESES)
    s0 = s_tilde[(n + m0) % 31]
    s1 = s_tilde[(n + m1) % 31]
    c0 = c_tilde[(n + n2) % 31]
    c1 = c_tilde[(n + n2 + 3) % 31]
    z1_m0 = z_tilde[(n + m0 % 8) % 31]
    z1_m1 = z_tilde[(n + m1 % 8) % 31]
    d = np.zeros(62, dtype=np.int64)
    if subframe == 0:
        d[0::2] = s0 * c0
        d[1::2] = s1 * c1 * z1_m0
    else:
        d[0::2] = s1 * c0
        d[1::2] = s0 * c1 * z1_m1
    return d


# DMRS Gold sequence, TS 38.211 sections 5.2.1 and 7.4.1.4.1

def gold_sequence(c_init, length):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = np.zeros(length, dtype=np.int64)
    for n in range(1600 + length):
        if n >= 1600:
            bits[n - 1600] = (x1 ^ x2) & 1
        new1 = ((x1 >> 3) ^ x1) & 1
        new2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (new1 << 30)
        x2 = (x2 >> 1) | (new2 << 30)
    return bits


def dmrs_c_init(n_id, ssb_index):
    return (1 << 11) * (ssb_index + 1) * (n_id // 4 + 1) + (1 << 6) * (ssb_index + 1) + n_id % 4


def dmrs_reference(n_id, ssb_index):
    c = gold_sequence(dmrs_c_init(n_id, ssb_index), 2 * DMRS_RES)
    c0 = c[0::2]
    c1 = c[1::2]
    rotated = np.array([0, 3, 1, 2], dtype=np.int64)[2 * c0 + c1]
    return 1 - 2 * c0, 1 - 2 * c1, rotated


def dmrs_re_indices(n_id):
    v = n_id % 4
    m = np.arange(DMRS_RES)
    re = np.empty(DMRS_RES, dtype=np.int64)
    re[0:60] = 127 + v + 4 * m[0:60]
    re[60:72] = 367 + v + 4 * (m[60:72] - 60)
    re[72:84] = 415 + v + 4 * (m[72:84] - 72)
    re[84:144] = 463 + v + 4 * (m[84:144] - 84)
    return re


# Lane arithmetic

def segment_length(code):
    return (8, 16, 32, 32)[code & 3]


def rotate(y_i, y_q, q):
    z_i = np.where(q == 0, y_i, np.where(q == 1, y_q, np.where(q == 2, -y_i, -y_q)))
    z_q = np.where(q == 0, y_q, np.where(q == 1, -y_i, np.where(q == 2, -y_q, y_i)))
    return z_i, z_q


def wrap21(value):
    return ((value + (1 << 20)) & ((1 << 21) - 1)) - (1 << 20)


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    return np.clip(value, -32768, 32767)


def pass_metric(z_i, z_q, segment, shift):
    # Inputs are shaped (hypotheses, antennas, tones), with masked tones left out
    segments = int(segment.max()) + 1
    metric = np.zeros(z_i.shape[0], dtype=np.int64)
    for index in range(segments):
        pick = segment == index
        for part in (z_i, z_q):
            total = wrap21(part[:, :, pick].sum(axis=2))
            rounded = saturate16(round_shift(total, shift))
            metric += (rounded * rounded).sum(axis=1)
    return metric


def enabled_antennas(antennas):
    return [a for a in (0, 1) if antennas >> a & 1]


def tone_parts(occasion, res, antennas):
    picked = enabled_antennas(antennas)
    y_i = np.stack([occasion[res, 2 * a] for a in picked])
    y_q = np.stack([occasion[res, 2 * a + 1] for a in picked])
    return y_i, y_q


# Tone energy

def tone_energy(occasion):
    energy = {}
    power = occasion[:, 0::2] ** 2 + occasion[:, 1::2] ** 2
    for a in (0, 1):
        energy["nr", a] = int(power[0:127, a].sum())
        energy["even", a] = int(power[0:62:2, a].sum())
        energy["odd", a] = int(power[1:62:2, a].sum())
    return energy


# Decision

def best_three(scored, threshold, energy):
    passing = [(metric, ident) for metric, ident in scored if 256 * metric >= threshold * energy]
    passing.sort(key=lambda item: (-item[0], item[1]))
    return passing[:3]


def nr_candidate(occasion, antennas, n2, config):
    reference = nr_sss_table(n2)
    y_i, y_q = tone_parts(occasion, np.arange(SSS_RES), antennas)
    z_i = reference[:, None, :] * y_i[None]
    z_q = reference[:, None, :] * y_q[None]
    segment = np.arange(SSS_RES) // segment_length(config["segment"])
    metric = pass_metric(z_i, z_q, segment, config["shift"])
    energy = tone_energy(occasion)
    used = sum(energy["nr", a] for a in enabled_antennas(antennas))
    hits = best_three([(int(metric[n1]), n1) for n1 in range(NR_HYPOTHESES)],
                      config["threshold"], used)
    return hits, used, metric


def lte_candidate(occasion, antennas, n2, config):
    s_tilde, c_tilde, z_tilde = lte_base_sequences()
    n = np.arange(LTE_HYPOTHESES)
    hypothesis = np.arange(LTE_HYPOTHESES)[:, None]
    segment = (n // 2) // (segment_length(config["segment"]) // 2)
    c0 = c_tilde[(n + n2) % 31]
    c1 = c_tilde[(n + n2 + 3) % 31]

    # Run stage 1 on the even REs
    reference = s_tilde[(n[None, :] + hypothesis) % 31] * c0[None, :]
    y_i, y_q = tone_parts(occasion, 2 * n, antennas)
    stage1 = pass_metric(reference[:, None, :] * y_i[None], reference[:, None, :] * y_q[None],
                         segment, config["shift"])
    m_hat = int(np.argmax(stage1))

    # Stop when the best stage-1 shift fails the threshold
    energy = tone_energy(occasion)
    used = sum(energy["even", a] for a in enabled_antennas(antennas))
    if 256 * int(stage1[m_hat]) < config["threshold"] * used:
        return [], used, m_hat, stage1, None

    # Run stage 2 on the odd REs
    z1 = z_tilde[(n + m_hat % 8) % 31]
    reference = s_tilde[(n[None, :] + hypothesis) % 31] * (c1 * z1)[None, :]
    y_i, y_q = tone_parts(occasion, 2 * n + 1, antennas)
    stage2 = pass_metric(reference[:, None, :] * y_i[None], reference[:, None, :] * y_q[None],
                         segment, config["shift"])

    # Map stage-2 shifts to cell IDs
    scored = []
    for n1 in range(LTE_GROUPS):
        m0, m1 = lte_m0_m1(n1)
        if m0 == m_hat:
            scored.append((int(stage2[m1]), n1))
        if m1 == m_hat:
            scored.append((int(stage2[m0]), 256 + n1))
    used = sum(energy["odd", a] for a in enabled_antennas(antennas))
    hits = best_three(scored, config["threshold"], used)
    return hits, used, m_hat, stage1, stage2


def dmrs_pass(occasion, antennas, n_id, config):
    res = dmrs_re_indices(n_id)
    y_i, y_q = tone_parts(occasion, res, antennas)

    # Test the eight SSB indices
    rotated = np.array([dmrs_reference(n_id, i)[2] for i in range(8)])
    z_i, z_q = rotate(y_i[None], y_q[None], rotated[:, None, :])
    segment = np.arange(DMRS_RES) // segment_length(config["segment"])
    metric = pass_metric(z_i, z_q, segment, config["shift"])
    best = int(np.argmax(metric))

    # Form least-squares estimates with the winner
    a, b, _ = dmrs_reference(n_id, best)
    e_i = a * y_i + b * y_q
    e_q = a * y_q - b * y_i

    # Smooth within each run
    s_i = np.empty_like(e_i)
    s_q = np.empty_like(e_q)
    for start, stop in DMRS_RUNS:
        for raw, smooth in ((e_i, s_i), (e_q, s_q)):
            run = raw[:, start:stop]
            left = np.concatenate([run[:, :1], run[:, :-1]], axis=1)
            right = np.concatenate([run[:, 1:], run[:, -1:]], axis=1)
            smooth[:, start:stop] = saturate16((left + 2 * run + right + 4) >> 3)

    # Pack estimate words
    words = [0] * DMRS_RES
    for index, antenna in enumerate(enabled_antennas(antennas)):
        for m in range(DMRS_RES):
            words[m] |= (int(s_i[index, m]) & 0xFFFF) << (32 * antenna)
            words[m] |= (int(s_q[index, m]) & 0xFFFF) << (32 * antenna + 16)

    # Accumulate phasors
    delay_re = delay_im = frequency_re = frequency_im = 0
    for index in range(s_i.shape[0]):
        si = [int(v) for v in s_i[index]]
        sq = [int(v) for v in s_q[index]]
        for start, stop in DMRS_RUNS:
            for m in range(start, stop - 1):
                delay_re += si[m + 1] * si[m] + sq[m + 1] * sq[m]
                delay_im += sq[m + 1] * si[m] - si[m + 1] * sq[m]
        for i in range(60):
            frequency_re += si[84 + i] * si[i] + sq[84 + i] * sq[i]
            frequency_im += sq[84 + i] * si[i] - si[84 + i] * sq[i]
    phasors = [value & METRIC_MASK for value in (delay_re, delay_im, frequency_re, frequency_im)]
    return best, int(metric[best]), words, phasors, metric


# Result words

def word(kind, tag, fields):
    return (kind << 60) | ((tag & 0xFF) << 52) | fields


def hit_word(tag, rank, ident, metric):
    return word(WORD_SSS_HIT, tag, (rank << 50) | (ident << 41) | (metric & METRIC_MASK))


def done_word(tag, hits, lte, m_hat, antennas, energy):
    return word(WORD_SSS_DONE, tag,
                (hits << 50) | (lte << 49) | (m_hat << 44) | (antennas << 42) | (energy & METRIC_MASK))


def decode_job(job):
    return {
        "opcode": job >> 28 & 0xF,
        "slot": job >> 27 & 1,
        "antennas": job >> 25 & 3,
        "n2": job >> 23 & 3,
        "n_id": job >> 8 & 0x3FF,
        "tag": job & 0xFF,
    }


def make_job(opcode, tag, slot=0, antennas=3, n2=0, n_id=0):
    return (opcode << 28) | (slot << 27) | (antennas << 25) | (n2 << 23) | (n_id << 8) | tag


def job_error(fields):
    if fields["opcode"] not in (1, 2, 3, 4, 5):
        return ERROR_OPCODE
    if fields["opcode"] in (1, 2, 3) and fields["antennas"] == 0:
        return ERROR_ANTENNAS
    if fields["opcode"] in (1, 2) and fields["n2"] == 3:
        return ERROR_N2
    if fields["opcode"] == 3 and fields["n_id"] > 1007:
        return ERROR_N_ID
    return 0


def max_result_words(opcode):
    return {1: 4, 2: 4, 3: 5}.get(opcode, 1)


# APB registers

def apb_write(shadow, address, data, strobe):
    if address == REGISTER_THRESHOLD:
        value = shadow["threshold"]
        for byte in (0, 1):
            if strobe >> byte & 1:
                mask = 0xFF << (8 * byte)
                value = (value & ~mask) | (data & mask)
        shadow["threshold"] = value
        return 0
    if address == REGISTER_SEGMENT:
        if strobe & 1:
            shadow["segment"] = data & 3
            shadow["shift"] = data >> 4 & 7
        return 0
    return 1


def apb_read(shadow, status, address):
    if address == REGISTER_ID:
        return ID_VALUE, 0
    if address == REGISTER_THRESHOLD:
        return shadow["threshold"], 0
    if address == REGISTER_SEGMENT:
        return shadow["segment"] | shadow["shift"] << 4, 0
    if address == REGISTER_STATUS:
        return status, 0
    return 0, 1


def reset_shadow():
    return {"threshold": RESET_THRESHOLD, "segment": RESET_SEGMENT_CODE, "shift": RESET_SHIFT}


def status_word(errors, applies):
    return (errors & 0xFF) << 8 | (applies & 0xFF) << 16


# Job sequence

BARRIERS = ("apb_write", "apb_read", "apb_reset", "drain", "core_reset", "timed")


def early_write_targets(entries):
    """Find the apply job whose copy each early register write reaches first.

    An early write does not wait for the APPLIED words of earlier apply jobs. An apply job is
    open from its entry until an entry that waits for it (a normal register access, an APB
    reset, a drain or a core reset). The case must queue a long candidate run ahead of an open
    apply job, so that the write is certain to complete before that job takes its copy; the
    write then reaches the first open apply job and every later one.
    """
    targets = {}
    open_applies = []
    for index, entry in enumerate(entries):
        kind = entry[0]
        if kind in BARRIERS:
            open_applies = []
        elif kind == "job" and entry[1] >> 28 & 0xF == OPCODE_APPLY:
            open_applies.append(index)
        elif kind == "apb_write_early" and open_applies:
            targets.setdefault(open_applies[0], []).append(index)
    return targets


def run(entries, occasions):
    """Run an entry list against a list of occasions (arrays of 703 x 4 ints).

    Entries are tuples: ("job", word) or ("job", word, "filling"), ("apb_write", address, data,
    strobe), ("apb_write_early", address, data, strobe), ("apb_write_timed", address, data,
    strobe), ("apb_read", address) or ("apb_read", REGISTER_STATUS, slots), ("apb_reset",),
    ("wait", cycles), ("drain", cycles), ("tone_stall", percent), ("reset_plan", plan, cycles,
    parameter, slots, data), ("core_reset", occasion_index) and ("timed", count). A timed entry
    is followed by count LTE candidates, which the bench queues back to back once every earlier
    job has completed; the model completes it with the run's cycle limit, lte_run_cycle_limit()
    of the candidates, for the bench to check. A job marked "filling" must be
    accepted while its own occasion is being ingested. The bench makes a timed write at the moment
    that the next reset plan gives, before that reset ends or before the next job. A STATUS read or
    a reset plan that gives slots expects the model's snapshot with those bits 7:0 (slot states,
    turn and queue), which the case fixes by its traffic, and the plan carries that snapshot in
    place of its data. Returns the result words, the estimate words and the entries completed with
    the expected values that the bench needs.
    """
    early_targets = early_write_targets(entries)
    early_done = set()
    shadow = reset_shadow()
    applied = dict(shadow)
    errors = 0
    applies = 0
    status = status_word(0, 0)
    base = 0
    releases = [0, 0]
    results = []
    estimates = []
    completed = []
    trace = []
    timed = []

    for position, entry in enumerate(entries):
        kind = entry[0]

        # Open a timed run, whose limit is known once its candidates have run
        if kind == "timed":
            if timed and timed[-1]["left"] > 0:
                raise ValueError("timed run at entry %d starts inside another" % position)
            timed.append({"index": len(completed), "count": entry[1], "left": entry[1], "stages": []})
            completed.append(None)
            continue
        running = timed and timed[-1]["left"] > 0
        if running and kind != "job":
            raise ValueError("entry %d (%s) inside a timed run, which holds LTE candidates only" % (position, kind))

        # Apply register accesses to the shadow
        if kind == "apb_write":
            _, address, data, strobe = entry
            error = apb_write(shadow, address, data, strobe)
            completed.append(("apb_write", address, data, strobe, error, 0, 0))
            continue
        if kind == "apb_write_timed":
            _, address, data, strobe = entry
            error = apb_write(shadow, address, data, strobe)
            completed.append(("apb_write", address, data, strobe, error, 0, 1))
            continue
        if kind == "apb_write_early":
            _, address, data, strobe = entry
            if position in early_done:
                error = apb_write(dict(shadow), address, data, strobe)
            else:
                error = apb_write(shadow, address, data, strobe)
            completed.append(("apb_write", address, data, strobe, error, 1, 0))
            continue
        if kind == "apb_read":
            address = entry[1]
            data, error = apb_read(shadow, status, address)
            mask = 0b0110 if address == REGISTER_STATUS else 0b1111
            if address == REGISTER_STATUS and len(entry) > 2:
                data |= entry[2]
                mask = 0b1111
            completed.append(("apb_read", address, data, mask, error))
            continue
        if kind == "reset_plan":
            _, plan, cycles, parameter, slots, data = entry
            completed.append(("reset_plan", plan, cycles, parameter, data if slots is None else status | slots))
            continue
        if kind == "apb_reset":
            shadow = reset_shadow()
            completed.append(entry)
            continue
        if kind in ("wait", "drain", "tone_stall"):
            completed.append(entry)
            continue

        # Take the shadow as it is on a core reset and restart ingest at slot 0
        if kind == "core_reset":
            base = entry[1]
            releases = [0, 0]
            applied = dict(shadow)
            errors = 0
            applies = 0
            status = status_word(0, 0)
            completed.append(("core_reset", len(estimates) // DMRS_RES, base, len(results)))
            continue

        job = entry[1]
        fields = decode_job(job)
        tag = fields["tag"]
        completed.append(entry[:2])
        code = job_error(fields)
        if running and (code or fields["opcode"] != OPCODE_LTE or len(entry) > 2):
            raise ValueError("job %08x inside a timed run, which holds LTE candidates only" % job)
        if len(entry) > 2 and (code or fields["opcode"] == OPCODE_APPLY):
            raise ValueError("job %08x cannot wait for a filling slot" % job)
        if code:
            errors = min(errors + 1, 255)
            results.append(word(WORD_ERROR, tag, (code << 48) | (job & 0xFFFFFFFF)))
            trace.append((job, "error", code))
            continue

        opcode = fields["opcode"]
        if opcode == OPCODE_APPLY:
            # Take in the early writes that complete while this job waits in the queue
            for later in early_targets.get(position, []):
                _, address, data, strobe = entries[later]
                apb_write(shadow, address, data, strobe)
                early_done.add(later)
            status = status_word(errors, applies)
            applied = dict(shadow)
            applies = (applies + 1) % 256
            results.append(word(WORD_APPLIED, tag,
                                applied["shift"] << 20 | applied["segment"] << 16 | applied["threshold"]))
            trace.append((job, "apply", dict(applied)))
            continue

        # Find the occasion that the slot holds for this job
        slot = fields["slot"]
        relative = 2 * releases[slot] + slot
        for earlier in range(relative):
            if releases[earlier % 2] < earlier // 2:
                raise ValueError("job %08x waits for occasion %d, which can never be ingested" % (job, base + relative))
        if base + relative >= len(occasions):
            raise ValueError("job %08x needs occasion %d, which the case does not provide" % (job, base + relative))
        occasion = occasions[base + relative]
        if len(entry) > 2:
            completed[-1] = ("job", job, entry[2], base + relative)

        if opcode == OPCODE_RELEASE:
            releases[slot] += 1
            results.append(word(WORD_RELEASED, tag, slot << 51))
            trace.append((job, "release", base + relative))
            continue

        antennas = fields["antennas"]
        if opcode == OPCODE_NR:
            hits, energy, metric = nr_candidate(occasion, antennas, fields["n2"], applied)
            for rank, (value, ident) in enumerate(hits):
                results.append(hit_word(tag, rank, ident, value))
            results.append(done_word(tag, len(hits), 0, 0, antennas, energy))
            trace.append((job, "nr", base + relative, hits, energy, dict(applied)))
        elif opcode == OPCODE_LTE:
            hits, energy, m_hat, _, stage2 = lte_candidate(occasion, antennas, fields["n2"], applied)
            if running:
                timed[-1]["stages"].append(1 if stage2 is None else 2)
                timed[-1]["left"] -= 1
            for rank, (value, ident) in enumerate(hits):
                results.append(hit_word(tag, rank, ident, value))
            results.append(done_word(tag, len(hits), 1, m_hat, antennas, energy))
            trace.append((job, "lte", base + relative, hits, energy, m_hat, dict(applied)))
        else:
            best, value, words, phasors, _ = dmrs_pass(occasion, antennas, fields["n_id"], applied)
            results.append(word(WORD_DMRS_HYP, tag, best << 49 | (value & METRIC_MASK)))
            for part, phasor in enumerate(phasors):
                results.append(word(WORD_PHASOR, tag, part << 50 | phasor))
            estimates.extend(words)
            trace.append((job, "dmrs", base + relative, best, value, dict(applied)))

    # Complete each timed entry with its cycle limit
    for opened in timed:
        if opened["left"] > 0:
            raise ValueError("timed run of %d candidates ends after %d" % (opened["count"], opened["count"] - opened["left"]))
        completed[opened["index"]] = ("timed", opened["count"], lte_run_cycle_limit(opened["stages"]))

    return results, estimates, completed, trace


# Throughput figure

def occasion_cycle_bound(lanes=16):
    """Planned clk cycles of one full-load occasion; the measured figure must stay within 6400.

    The figure is taken in the full-load run between the last result words of two
    consecutive occasions (8 NR candidates on both antennas, a DMRS pass and the release),
    as the largest value over the occasions after the first.
    """
    candidates = 8 * -(-NR_HYPOTHESES // lanes) * 32
    hypothesis_pass = DMRS_RES
    estimate_pass = 420
    turnaround = 150
    return candidates + hypothesis_pass + estimate_pass + turnaround


OCCASION_CYCLE_LIMIT = 6400


# LTE candidate timing

LTE_BEATS_PER_PASS = 16
LTE_DECISION_WAIT = 16
LTE_RUN_ALLOWANCE = 48


def lte_pass_cycles(lanes=16):
    """Clk cycles of one LTE pass: 16 beats, after LANES - 16 idle cycles with more than 16 lanes."""
    return max(LTE_BEATS_PER_PASS, lanes)


def lte_candidate_cycles(stages, lanes=16):
    """Planned clk cycles from the start of an LTE candidate to the start of the next one behind it.

    With P = lte_pass_cycles(lanes), each stage runs ceil(31 / lanes) passes of P cycles, and m_hat
    is decided P + 16 cycles after the last beat of stage 1. With two passes per stage, a candidate
    that runs both stages (stages = 2) takes 2P + (P + 16) + 2P = 5P + 16 cycles: 96 at 16 lanes,
    136 at 24. A candidate whose stage 1 fails the threshold (stages = 1) ends at that decision,
    and the next starts one cycle later: 2P + (P + 16) + 1 = 3P + 17 cycles, 65 at 16 lanes, 89
    at 24.
    """
    period = lte_pass_cycles(lanes)
    stage = -(-LTE_HYPOTHESES // lanes) * period
    wait = period + LTE_DECISION_WAIT
    if stages == 2:
        return 2 * stage + wait
    return stage + wait + 1


def lte_run_cycle_limit(stages, lanes=16):
    """Cycle limit of a timed run: LTE candidates queued back to back with result_ready at 1.

    The bench measures from the acceptance of the first job to the acceptance of the last
    candidate's SSS_DONE word. The limit is the planned cycles of the candidates plus 48 cycles
    for the start of the first and the result words of the last. An extra pass in a stage costs
    P cycles for each candidate that runs that stage, 6P over six candidates that run both.
    """
    return sum(lte_candidate_cycles(count, lanes) for count in stages) + LTE_RUN_ALLOWANCE
