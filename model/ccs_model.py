"""Bit-exact reference model of the auxerre-ccs polishing engine."""

FLOOR = -32768
MAX_LENGTH = 256
DEFAULT_WIDTH = 24

MATCH, BRANCH, STICK, DELETE = 0, 1, 2, 3
EMIT_MATCH, EMIT_MISMATCH, EMIT_INSERT = 0, 1, 2

BASES = "ACGT"

STATUS_POLISHED = 0
STATUS_REJECTED = 1
STATUS_MALFORMED = 3

PACKET_CONFIG = 1
PACKET_WINDOW = 2


def sat(x):
    return x if x > FLOOR else FLOOR


def encode_bases(text):
    return [BASES.index(ch) for ch in text]


def decode_bases(codes):
    return "".join(BASES[b] for b in codes)


# Tables

class Tables:
    """Transition penalties at 4 c + m, emission penalties at 3 b + k."""

    def __init__(self, transition=None, emission=None):
        self.transition = list(transition) if transition is not None else [0] * 64
        self.emission = list(emission) if emission is not None else [0] * 48
        assert len(self.transition) == 64 and len(self.emission) == 48
        assert all(0 <= p <= 255 for p in self.transition + self.emission)

    def copy(self):
        return Tables(self.transition, self.emission)

    def write(self, address, penalty):
        if address < 64:
            self.transition[address] = penalty
            return
        bin_, kind = divmod(address - 64, 4)
        if kind < 3:
            self.emission[3 * bin_ + kind] = penalty

    def writes(self):
        """Writes of every entry, in address order."""
        result = [(address, self.transition[address]) for address in range(64)]
        for bin_ in range(16):
            for kind in range(3):
                result.append((64 + 4 * bin_ + kind, self.emission[3 * bin_ + kind]))
        return result

    def __eq__(self, other):
        return self.transition == other.transition and self.emission == other.emission


def default_tables():
    """Quality-aware penalties: a good match costs a few units, an error tens."""
    transition = []
    for context in range(16):
        base, successor = divmod(context, 4)
        homopolymer = base == successor
        transition += [1, 10, 24, 18 if homopolymer else 22]
    emission = []
    for bin_ in range(16):
        quality = 4 * bin_ + 2
        match = max(1, 6 - bin_ // 2)
        mismatch = min(40, 6 + quality * 2 // 3)
        insert = min(12, 3 + bin_ // 2)
        emission += [match, mismatch, insert]
    return Tables(transition, emission)


def alternate_tables():
    """A second, clearly different set: flat transitions, steep quality emission."""
    transition = []
    for context in range(16):
        transition += [3, 20, 20, 30]
    emission = []
    for bin_ in range(16):
        quality = 4 * bin_ + 2
        emission += [max(0, 4 - bin_ // 3), min(60, 4 + quality), 6]
    return Tables(transition, emission)


def flat_tables(error_penalty):
    """Match free, every mismatch, insertion and deletion the same penalty."""
    transition = [0, error_penalty, error_penalty, error_penalty] * 16
    emission = [0, error_penalty, 0] * 16
    return Tables(transition, emission)


# Band

def shift_opportunities(template_length, span):
    """opportunity[j] for columns 1..T (index 0 unused)."""
    T = template_length
    return [False] + [(j * span) // T > ((j - 1) * span) // T for j in range(1, T + 1)]


def band_offsets(template_length, read_length, span):
    T = template_length
    opportunity = shift_opportunities(T, span)
    offsets = [0] * (T + 1)
    accumulator = 0
    for j in range(1, T + 1):
        accumulator += 2 * (read_length - T)
        delta = 0
        if opportunity[j]:
            if accumulator > T:
                delta = 1
            elif accumulator < -T:
                delta = -1
        accumulator -= 2 * T * delta
        offsets[j] = offsets[j - 1] + delta
    return offsets


# One pass

class PassResult:
    """Band columns of one pass: F, X and B for column j at rows low[j] + k."""

    def __init__(self, template, bases, quals, tables, span, width):
        self.template = template
        self.bases = bases
        self.quals = quals
        self.tables = tables
        self.span = span
        self.width = width
        self.T = len(template)
        self.L = len(bases)
        offsets = band_offsets(self.T, self.L, span)
        half = width // 2
        self.offsets = offsets
        self.low = [j + offsets[j] - half for j in range(self.T + 1)]
        self._forward()
        self._backward()

    # t[j] for j = 1 to T + 1, with t[T + 1] = t[T]
    def t(self, j):
        return self.template[min(j, self.T) - 1]

    def context(self, j):
        return 4 * self.t(j) + self.t(j + 1)

    def value(self, column, i, j):
        k = i - self.low[j]
        if 0 <= k < self.width:
            return column[j][k]
        return FLOOR

    def score(self):
        return self.value(self.F, self.L, self.T)

    def _forward(self):
        T, L, W = self.T, self.L, self.width
        pt = self.tables.transition
        em = self.tables.emission
        r, q = self.bases, self.quals
        F = [[FLOOR] * W for _ in range(T + 1)]
        k0 = -self.low[0]
        if 0 <= k0 < W:
            F[0][k0] = 0
        for j in range(1, T + 1):
            tj = self.t(j)
            tn = self.t(j + 1)
            c = 4 * tj + tn
            p_match = pt[4 * c + MATCH]
            p_branch = pt[4 * c + BRANCH]
            p_stick = pt[4 * c + STICK]
            d_term = -pt[4 * c + DELETE]
            previous = F[j - 1]
            previous_low = self.low[j - 1]
            column = F[j]
            for k in range(W):
                i = self.low[j] + k
                if i < 0 or i > L:
                    continue
                best = FLOOR
                kp = i - previous_low
                if 0 <= kp < W:
                    best = sat(previous[kp] + d_term)
                if i >= 1:
                    base = r[i - 1]
                    bin_ = q[i - 1] >> 2
                    if 0 <= kp - 1 < W:
                        emit = em[3 * bin_ + (EMIT_MATCH if base == tj else EMIT_MISMATCH)]
                        m_term = -(p_match + emit)
                        candidate = sat(previous[kp - 1] + m_term)
                        if candidate > best:
                            best = candidate
                    if k >= 1:
                        i_term = -((p_branch if base == tn else p_stick) + em[3 * bin_ + EMIT_INSERT])
                        candidate = sat(column[k - 1] + i_term)
                        if candidate > best:
                            best = candidate
                column[k] = best
        self.F = F

    def _backward(self):
        T, L, W = self.T, self.L, self.width
        pt = self.tables.transition
        em = self.tables.emission
        r, q = self.bases, self.quals
        B = [[FLOOR] * W for _ in range(T + 1)]
        X = [[FLOOR] * W for _ in range(T + 1)]
        for j in range(T, -1, -1):
            low = self.low[j]
            exits = X[j]
            if j == T:
                k = L - low
                if 0 <= k < W:
                    exits[k] = 0
            else:
                following = B[j + 1]
                following_low = self.low[j + 1]
                tn = self.t(j + 1)
                c = self.context(j + 1)
                p_match = pt[4 * c + MATCH]
                d_term = -pt[4 * c + DELETE]
                for k in range(W):
                    i = low + k
                    if i < 0 or i > L:
                        continue
                    kp = i - following_low
                    best = FLOOR
                    if 0 <= kp < W:
                        best = sat(following[kp] + d_term)
                    if i + 1 <= L and 0 <= kp + 1 < W:
                        base = r[i]
                        bin_ = q[i] >> 2
                        emit = em[3 * bin_ + (EMIT_MATCH if base == tn else EMIT_MISMATCH)]
                        candidate = sat(following[kp + 1] - (p_match + emit))
                        if candidate > best:
                            best = candidate
                    exits[k] = best
            if j == 0:
                break
            tn = self.t(j + 1)
            c = self.context(j)
            p_branch = pt[4 * c + BRANCH]
            p_stick = pt[4 * c + STICK]
            column = B[j]
            for k in range(W - 1, -1, -1):
                i = low + k
                if i < 0 or i > L:
                    continue
                best = exits[k]
                if i + 1 <= L and k + 1 < W:
                    base = r[i]
                    bin_ = q[i] >> 2
                    i_term = -((p_branch if base == tn else p_stick) + em[3 * bin_ + EMIT_INSERT])
                    candidate = sat(column[k + 1] + i_term)
                    if candidate > best:
                        best = candidate
                column[k] = best
        self.B = B
        self.X = X

    def candidates(self, j):
        """Nine scores of position j: sub(A..T), del, ins(A..T)."""
        T = self.T
        pt = self.tables.transition
        tj = self.t(j)
        tn = self.t(j + 1)
        # A deletion puts t[j+1] after t[j-1], or makes t[T-1] the last base
        after = tn if j < T else self.t(T - 1) if T > 1 else tj
        columns = [self.recomputed(j, n) for n in range(4)]
        sub = []
        ins = []
        for b in range(4):
            c = 4 * b + (b if j == T else tn)
            if b == tj:
                # The template's own base is not an edit and is not scored
                sub.append(FLOOR)
            else:
                sub.append(self.edited(columns[b], j, j, b, pt[4 * c + MATCH], pt[4 * c + DELETE]))
            c = 4 * b + tj
            ins.append(self.edited(columns[b], j, j - 1, b, pt[4 * c + MATCH], pt[4 * c + DELETE]))
        low = self.low[j - 1]
        deletion = FLOOR
        for k, score in enumerate(columns[after]):
            deletion = max(deletion, sat(score + self.value(self.X, low + k, j)))
        return sub + [deletion] + ins

    def recomputed(self, j, n):
        """Band of column j-1 followed by base n, computed from column j-2."""
        if j == 1:
            return list(self.F[0])
        L, W = self.L, self.width
        pt = self.tables.transition
        em = self.tables.emission
        r, q = self.bases, self.quals
        tp = self.t(j - 1)
        c = 4 * tp + n
        p_match = pt[4 * c + MATCH]
        p_branch = pt[4 * c + BRANCH]
        p_stick = pt[4 * c + STICK]
        d_term = -pt[4 * c + DELETE]
        low = self.low[j - 1]
        column = [FLOOR] * W
        for k in range(W):
            i = low + k
            if i < 0 or i > L:
                continue
            best = sat(self.value(self.F, i, j - 2) + d_term)
            if i >= 1:
                base = r[i - 1]
                bin_ = q[i - 1] >> 2
                emit = em[3 * bin_ + (EMIT_MATCH if base == tp else EMIT_MISMATCH)]
                best = max(best, sat(self.value(self.F, i - 1, j - 2) - (p_match + emit)))
                if k >= 1:
                    i_term = -((p_branch if base == n else p_stick) + em[3 * bin_ + EMIT_INSERT])
                    best = max(best, sat(column[k - 1] + i_term))
            column[k] = best
        return column

    def edited(self, column, j, exit_column, b, p_match, p_delete):
        """Paths from the recomputed column j-1 through one column of base b,
        entered by a match or a delete and left by the exits of exit_column."""
        L = self.L
        em = self.tables.emission
        r, q = self.bases, self.quals
        low = self.low[j - 1]
        best = FLOOR
        for k, score in enumerate(column):
            i = low + k
            if i < 0 or i > L:
                continue
            best = max(best, sat(sat(score - p_delete) + self.value(self.X, i, exit_column)))
            if i + 1 <= L:
                bin_ = q[i] >> 2
                emit = em[3 * bin_ + (EMIT_MATCH if r[i] == b else EMIT_MISMATCH)]
                best = max(best, sat(sat(score - (p_match + emit)) + self.value(self.X, i + 1, exit_column)))
        return best


def align(template, bases, quals, tables, span, width=DEFAULT_WIDTH):
    return PassResult(template, bases, quals, tables, span, width)


def pass_stream(template, bases, quals, tables, span, width=DEFAULT_WIDTH):
    """The partition's scr_ sequence: (group, position j - 1, scores) for j = T down to 1.

    Group 1 carries the pass score F(L, T) after the four insertions."""
    result = align(template, bases, quals, tables, span, width)
    stream = []
    for j in range(result.T, 0, -1):
        scores = result.candidates(j)
        stream.append((0, j - 1, scores[0:5]))
        stream.append((1, j - 1, scores[5:9] + [result.score()]))
    return stream


# A round

CANDIDATE_NAMES = ["sub A", "sub C", "sub G", "sub T", "del", "ins A", "ins C", "ins G", "ins T"]
SUM_BITS = 24

# Index of the pass score sum in a row of round sums
SCORE_INDEX = 9

# Stream indices of sub(A..T), ins(A..T), del, the order that breaks a tie
TIE_ORDER = [0, 1, 2, 3, 5, 6, 7, 8, 4]


def slot_spans(template_length, read_lengths):
    spans = []
    for first in range(0, len(read_lengths), 4):
        slot = read_lengths[first:first + 4]
        spans.append(max(abs(length - template_length) for length in slot))
    return spans


def round_sums(template, reads, tables, width=DEFAULT_WIDTH):
    """sums[j - 1] holds the nine candidate sums of position j in stream order, then the
    sum of the pass scores, which is the same at every position."""
    T = len(template)
    spans = slot_spans(T, [len(bases) for bases, _ in reads])
    sums = [[0] * 10 for _ in range(T)]
    for n, (bases, quals) in enumerate(reads):
        result = align(template, bases, quals, tables, spans[n // 4], width)
        for j in range(1, T + 1):
            row = sums[j - 1]
            for index, score in enumerate(result.candidates(j) + [result.score()]):
                row[index] += score
    limit = 1 << (SUM_BITS - 1)
    assert all(-limit <= value < limit for row in sums for value in row)
    return sums


class Selection:
    def __init__(self, template, sums):
        T = len(template)
        self.gains = []
        self.best = []
        self.qualities = []
        for j in range(1, T + 1):
            row = sums[j - 1]
            unedited = template[j - 1]
            score = row[SCORE_INDEX]
            best_index = None
            for index in TIE_ORDER:
                if index == unedited:
                    continue
                if best_index is None or row[index] > row[best_index]:
                    best_index = index
            gain = row[best_index] - score
            self.gains.append(gain)
            self.best.append(best_index)
            self.qualities.append(min(63, max(0, -gain) >> 3))
        self.chosen = choose_positions(self.gains)
        self.single = self._single_edit(T)
        self.capped = False
        insertions = [j for j in self.chosen if self.best[j - 1] >= 5]
        deletions = [j for j in self.chosen if self.best[j - 1] == 4]
        length = T + len(insertions) - len(deletions)
        while length > MAX_LENGTH:
            drop = min(insertions, key=lambda j: (self.gains[j - 1], -j))
            insertions.remove(drop)
            self.chosen.remove(drop)
            self.capped = True
            length -= 1
        self.new_length = length
        self.new_template = []
        chosen = set(self.chosen)
        for j in range(1, T + 1):
            index = self.best[j - 1]
            if j not in chosen:
                self.new_template.append(template[j - 1])
            elif index < 4:
                self.new_template.append(index)
            elif index >= 5:
                self.new_template.append(index - 5)
                self.new_template.append(template[j - 1])
        assert len(self.new_template) == length

    def _single_edit(self, length):
        """The chosen position of greatest gain, the highest on a tie. An insertion
        cannot stand alone in a template of 256 bases."""
        single = None
        for j in self.chosen:
            if self.best[j - 1] >= 5 and length == MAX_LENGTH:
                continue
            if single is None or self.gains[j - 1] >= self.gains[single - 1]:
                single = j
        return single

    def edits(self):
        return [(j, CANDIDATE_NAMES[self.best[j - 1]]) for j in self.chosen]


def apply_edit(template, position, index):
    """The template with one edit in stream index order: sub(A..T), del, ins(A..T)."""
    edited = list(template)
    if index < 4:
        edited[position - 1] = index
    elif index == 4:
        del edited[position - 1]
    else:
        edited.insert(position - 1, index - 5)
    return edited


def choose_positions(gains):
    T = len(gains)
    chosen = []
    for j in range(1, T + 1):
        gain = gains[j - 1]
        if gain <= 0:
            continue
        if j < T and not gain > gains[j]:
            continue
        if j > 1 and not gain >= gains[j - 2]:
            continue
        chosen.append(j)
    return chosen


class WindowResult:
    def __init__(self):
        self.template = []
        self.qualities = []
        self.rounds = 0
        self.capped = False
        self.limit_reached = False
        self.pending = 0
        self.history = []


def polish(template, reads, tables, round_limit, width=DEFAULT_WIDTH):
    """Each selection in the history records the round's outcome: its scored template
    and score, whether it was reverted, and the template that the next round scores."""
    result = WindowResult()
    current = list(template)
    before = None
    for round_number in range(1, round_limit + 1):
        sums = round_sums(current, reads, tables, width)
        selection = Selection(current, sums)
        selection.template = current
        selection.score = sums[0][SCORE_INDEX]
        selection.reverted = False
        selection.applied = []
        selection.next_template = None
        result.rounds = round_number
        result.history.append(selection)
        # A drop counts as capped even in a round whose edits are not applied, and the
        # limit flag is set whenever the last round is the limit round, edits left or not.
        result.capped = result.capped or selection.capped

        # A template made by several edits that scores no higher than the one before is
        # dropped, and the template before takes only its best single edit.
        if before is not None and selection.score <= before.score:
            assert round_number < round_limit
            selection.reverted = True
            selection.applied = [before.single]
            current = apply_edit(before.template, before.single, before.best[before.single - 1])
            selection.next_template = current
            before = None
            continue

        single = round_number + 1 == round_limit
        if not selection.chosen or round_number == round_limit or (single and selection.single is None):
            result.template = current
            result.qualities = selection.qualities
            result.limit_reached = round_number == round_limit
            result.pending = len(selection.chosen)
            return result
        if single:
            selection.applied = [selection.single]
            current = apply_edit(current, selection.single, selection.best[selection.single - 1])
            before = None
        else:
            selection.applied = list(selection.chosen)
            current = selection.new_template
            before = selection if len(selection.chosen) >= 2 else None
        selection.next_template = current
    raise AssertionError("round limit out of range")


# Link packets

def ceil16(n):
    return (n + 15) // 16


def window_lines(template_length, read_lengths):
    return 2 + ceil16(template_length) + sum(ceil16(length) for length in read_lengths)


def config_packet(writes):
    """Header flit and write flits, four writes to a flit, lowest w first."""
    flits = []
    for first in range(0, len(writes), 4):
        flit = 0
        for w, (address, penalty) in enumerate(writes[first:first + 4]):
            field = (1 << 15) | ((address & 0x7F) << 8) | (penalty & 0xFF)
            flit |= field << (16 * w)
        flits.append(flit)
    assert 1 <= len(flits) <= 255
    return [(PACKET_CONFIG << 60) | len(flits)] + flits


def bytes_to_flits(data):
    flits = []
    for first in range(0, len(data), 8):
        flit = 0
        for n, byte in enumerate(data[first:first + 8]):
            flit |= (byte & 0xFF) << (8 * n)
        flits.append(flit)
    return flits


def pad_line(data):
    return list(data) + [0] * (16 * ceil16(len(data)) - len(data))


def window_packet(identifier, round_limit, template, reads, lines=None, passes=None,
                  template_length=None, read_lengths=None):
    """Window packet flits. The optional fields override the header for error cases."""
    T = len(template) if template_length is None else template_length
    lengths = [len(bases) for bases, _ in reads] if read_lengths is None else read_lengths
    N = len(reads) if passes is None else passes
    if lines is None:
        lines = window_lines(len(template), [len(bases) for bases, _ in reads])
    header = (PACKET_WINDOW << 60) | ((round_limit & 0xF) << 56) | ((lines & 0x1FF) << 44)
    header |= ((N & 0x1F) << 36) | (((T - 1) & 0xFF) << 24) | (identifier & 0xFFFF)
    length_bytes = [0] * 24
    for n, length in enumerate(lengths[:24]):
        length_bytes[n] = (length - 1) & 0xFF
    data = pad_line(template)
    for bases, quals in reads:
        data += pad_line([b | (qv << 2) for b, qv in zip(bases, quals)])
    flits = [header] + bytes_to_flits(length_bytes) + bytes_to_flits(data)
    wanted = 2 * lines
    if len(flits) < wanted:
        flits += [0] * (wanted - len(flits))
    return flits[:max(wanted, 4)]


# Consensus stream

def beat(data, keep=0xFF, last=False):
    return (int(last) << 72) | (keep << 64) | data


def header_beat(identifier, length, rounds, status, capped, limit_reached, last):
    data = (identifier & 0xFFFF) | ((length & 0x1FF) << 16) | ((rounds & 0xF) << 25)
    data |= ((status & 0xF) << 32) | (int(capped) << 36) | (int(limit_reached) << 37)
    return beat(data, 0xFF, last)


def consensus_beats(identifier, window):
    T = len(window.template)
    beats = [header_beat(identifier, T, window.rounds, STATUS_POLISHED, window.capped,
                         window.limit_reached, T == 0)]
    for first in range(0, T, 8):
        data = 0
        count = min(8, T - first)
        for n in range(count):
            byte = window.template[first + n] | (window.qualities[first + n] << 2)
            data |= byte << (8 * n)
        keep = (1 << count) - 1
        beats.append(beat(data, keep, first + 8 >= T))
    return beats


def report_beats(identifier, status):
    return [header_beat(identifier, 0, 0, status, False, False, True)]


def split_beat(value):
    return (value >> 72) & 0xF, (value >> 64) & 0xFF, value & ((1 << 64) - 1)


# Engine at its ports

class Engine:
    """Decodes link flits in order and produces the consensus beats of every packet."""

    def __init__(self, width=DEFAULT_WIDTH, tables=None):
        self.width = width
        self.tables = tables.copy() if tables is not None else Tables()
        self.beats = []
        self.reports = []

    def run(self, flits):
        position = 0
        while position < len(flits):
            header = flits[position]
            kind = header >> 60
            if kind == PACKET_CONFIG:
                count = header & 0xFF
                for flit in flits[position + 1:position + 1 + count]:
                    for w in range(4):
                        field = (flit >> (16 * w)) & 0xFFFF
                        if field >> 15:
                            self.tables.write((field >> 8) & 0x7F, field & 0xFF)
                position += 1 + count
            elif kind == PACKET_WINDOW:
                # The four header flits are taken even when the line count says fewer.
                lines = (header >> 44) & 0x1FF
                length = max(4, 2 * lines)
                self._window(flits[position:position + length])
                position += length
            else:
                # A malformed report carries the flit's bits 15:0 as its identifier.
                self.reports.append({"id": header & 0xFFFF, "status": STATUS_MALFORMED})
                self.beats += report_beats(header & 0xFFFF, STATUS_MALFORMED)
                position += 1
        return self.beats

    def _window(self, flits):
        header = flits[0]
        round_limit = (header >> 56) & 0xF
        lines = (header >> 44) & 0x1FF
        N = (header >> 36) & 0x1F
        T = ((header >> 24) & 0xFF) + 1
        identifier = header & 0xFFFF
        length_bytes = []
        for flit in flits[1:4]:
            length_bytes += [(flit >> (8 * n)) & 0xFF for n in range(8)]
        lengths = [b + 1 for b in length_bytes[:min(N, 24)]]
        valid = (round_limit >= 1 and T >= 16 and 8 <= N <= 24
                 and all(16 <= length <= 2 * T for length in lengths)
                 and lines == window_lines(T, lengths))
        if not valid:
            self.reports.append({"id": identifier, "status": STATUS_REJECTED})
            self.beats += report_beats(identifier, STATUS_REJECTED)
            return
        data = []
        for flit in flits[4:]:
            data += [(flit >> (8 * n)) & 0xFF for n in range(8)]
        template = [b & 3 for b in data[:T]]
        offset = 16 * ceil16(T)
        reads = []
        for length in lengths:
            chunk = data[offset:offset + length]
            reads.append(([b & 3 for b in chunk], [b >> 2 for b in chunk]))
            offset += 16 * ceil16(length)
        window = polish(template, reads, self.tables, round_limit, self.width)
        self.reports.append({"id": identifier, "status": STATUS_POLISHED, "window": window})
        self.beats += consensus_beats(identifier, window)
