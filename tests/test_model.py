"""Tests of the reference model against independent computations and the specification's cases."""

import glob
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ccs_model as model
import gen_cases

FLOOR = -32768
CASES = os.path.join(ROOT, "tests", "cases")


def clamp(x):
    return max(x, FLOOR)


# Independent full-matrix alignment. Each column is given as (base, context, successor,
# insertions allowed). Where rows are given, column c holds only the rows in rows[c], and
# where exits are given, a path leaves column c only from the rows in exits[c].

def allowed(table, i, column):
    return table is None or table[column] is None or i in table[column]


def full_matrix(columns, bases, quals, tables, rows=None, exits=None):
    pt, em = tables.transition, tables.emission
    length, count = len(bases), len(columns)
    score = [[FLOOR] * (count + 1) for _ in range(length + 1)]
    if allowed(rows, 0, 0):
        score[0][0] = 0
    for j in range(1, count + 1):
        base, context, successor, insertions = columns[j - 1]
        for i in range(length + 1):
            if not allowed(rows, i, j):
                continue
            best = FLOOR
            if allowed(exits, i, j - 1):
                best = clamp(score[i][j - 1] - pt[4 * context + 3])
            if i:
                quality_bin = quals[i - 1] // 4
                if allowed(exits, i - 1, j - 1):
                    emission = em[3 * quality_bin] if bases[i - 1] == base else em[3 * quality_bin + 1]
                    best = max(best, clamp(score[i - 1][j - 1] - pt[4 * context] - emission))
                if insertions:
                    move = 1 if bases[i - 1] == successor else 2
                    best = max(best, clamp(score[i - 1][j] - pt[4 * context + move] - em[3 * quality_bin + 2]))
            score[i][j] = best
    return score


def full_alignment(columns, bases, quals, tables, rows=None, exits=None):
    score = full_matrix(columns, bases, quals, tables, rows, exits)
    if not allowed(exits, len(bases), len(columns)):
        return FLOOR
    return score[len(bases)][len(columns)]


def template_columns(template):
    extended = template + [template[-1]]
    return [(extended[j], 4 * extended[j] + extended[j + 1], extended[j + 1], True)
            for j in range(len(template))]


def random_tables(rng, high=60):
    return model.Tables([rng.randint(0, high) for _ in range(64)],
                        [rng.randint(0, high) for _ in range(48)])


def random_pass(rng, max_template, max_read):
    template = [rng.randrange(4) for _ in range(rng.randint(1, max_template))]
    read_length = rng.randint(1, max_read)
    bases = [rng.randrange(4) for _ in range(read_length)]
    quals = [rng.randint(0, 63) for _ in range(read_length)]
    return template, bases, quals


def related_pass(rng, template_length, skew):
    template = [rng.randrange(4) for _ in range(template_length)]
    bases = list(template)
    target = template_length + skew
    while len(bases) > target:
        del bases[rng.randrange(len(bases))]
    while len(bases) < target:
        bases.insert(rng.randrange(len(bases) + 1), rng.randrange(4))
    for _ in range(template_length // 20):
        place = rng.randrange(len(bases))
        bases[place] = (bases[place] + 1) % 4
    quals = [rng.randint(10, 40) for _ in bases]
    return template, bases, quals


def reads_of(text, count, quality=30):
    bases = model.encode_bases(text)
    return [(list(bases), [quality] * len(bases)) for _ in range(count)]


# Alignment

def test_banded_forward_equals_full_matrix_when_band_covers_all_rows():
    rng = random.Random(11)
    for _ in range(150):
        template, bases, quals = random_pass(rng, 13, 13)
        tables = random_tables(rng)
        result = model.align(template, bases, quals, tables, 0, 28)
        assert result.score() == full_alignment(template_columns(template), bases, quals, tables)
    for _ in range(20):
        template, bases, quals = random_pass(rng, 40, 40)
        tables = random_tables(rng)
        width = 2 * (len(template) + len(bases)) + 4
        result = model.align(template, bases, quals, tables, rng.randint(0, 8), width)
        assert result.score() == full_alignment(template_columns(template), bases, quals, tables)


def test_forward_score_equals_best_path_through_backward_scores():
    rng = random.Random(12)
    for _ in range(25):
        length = rng.randint(16, 120)
        skew = rng.randint(-length // 10, length // 10)
        template, bases, quals = related_pass(rng, length, skew)
        span = abs(skew) + rng.randint(0, 3)
        result = model.align(template, bases, quals, model.default_tables(), span, 28)
        score = result.score()
        assert score > FLOOR
        assert result.X[0][-result.low[0]] == score
        for j in range(1, length + 1):
            through = max(clamp(f + b) for f, b in zip(result.F[j], result.B[j]))
            assert through == score


def test_band_follows_the_slope():
    rng = random.Random(13)
    for skew in (-10, -4, 0, 3, 10):
        template, bases, quals = related_pass(rng, 100, skew)
        result = model.align(template, bases, quals, model.default_tables(), 10, 28)
        for j in range(101):
            assert abs(result.offsets[j] - j * skew / 100) <= 1
        assert result.score() > FLOOR
    assert model.band_offsets(100, 100, 10) == [0] * 101
    assert sum(model.shift_opportunities(100, 10)) == 10


def test_held_reads_keep_their_path_at_the_band_edge():
    rng = random.Random(14)
    tables = model.default_tables()
    for offset in (-13, -11, 12):
        truth = gen_cases.random_template(rng, 128)
        bases, quals = gen_cases.held_read(rng, truth, offset, 4, 100)
        tail = truth[100:] if offset < 0 else truth[100 + offset:]
        assert len(bases) == len(truth)
        assert bases[:4] == truth[:4] and bases[len(bases) - len(tail):] == tail
        scores = [model.align(truth, bases, quals, tables, 0, width).score() for width in (26, 25, 24)]
        low, high = gen_cases.band_edges_used(truth, bases, quals, tables, 26)
        assert (low, high) == (offset == -13, offset == 12)
        assert (scores[1] < scores[0]) == low and (scores[2] < scores[1]) == high
        if offset < 0:
            assert scores[0] == full_alignment(template_columns(truth), bases, quals, tables)


def test_drifting_reads_cross_the_band():
    rng = random.Random(15)
    truth = gen_cases.random_template(rng, 100)
    extra = gen_cases.drifting_read(rng, truth, "extra", 4, 12)
    missing = gen_cases.drifting_read(rng, truth, "missing", 80, 12)
    assert len(extra[0]) == 112 and extra[0][:4] == truth[:4] and extra[0][16:] == truth[4:]
    assert missing[0] == truth[:80] + truth[92:]
    for bases, quals in (extra, missing):
        result = model.align(truth, bases, quals, model.default_tables(), 12, 26)
        assert abs(result.offsets[-1]) == 12
        assert result.score() == full_alignment(template_columns(truth), bases, quals, model.default_tables())


def test_lagging_reads_hold_their_path_below_the_centre():
    rng = random.Random(16)
    tables = model.default_tables()
    for lag in (3, 6, 7):
        span = 2 * lag + 2
        truth = gen_cases.random_template(rng, 48)
        bases, quals = gen_cases.lagging_read(rng, truth, span, lag)
        held = gen_cases.rising_shifts(48, span)[lag:span - lag]
        assert len(bases) == 48 + span and len(held) == 2
        assert bases[-2:] == truth[-2:]
        for cell in (12 - lag, 13 - lag, 14 - lag):
            assert gen_cases.path_on_cell(truth, bases, quals, tables, span, 26, cell, held) == (cell == 13 - lag)


def test_band_offsets_worked_examples():
    assert model.shift_opportunities(4, 2) == [False, False, True, False, True]
    assert model.band_offsets(4, 6, 2) == [0, 0, 1, 1, 2]
    assert model.band_offsets(4, 6, 4) == [0, 0, 1, 1, 2]
    assert model.band_offsets(4, 2, 2) == [0, 0, -1, -1, -2]
    assert model.band_offsets(4, 2, 4) == [0, 0, -1, -1, -2]
    assert model.band_offsets(4, 6, 0) == [0] * 5
    assert [j for j in range(41) if model.shift_opportunities(40, 6)[j]] == [7, 14, 20, 27, 34, 40]
    assert model.band_offsets(40, 36, 6) == [0] * 7 + [-1] * 13 + [-2] * 7 + [-3] * 13 + [-4]


def band_rows(result):
    """Rows of every column's band, within 0 to L."""
    return [{i for i in range(low, low + result.width) if 0 <= i <= result.L} for low in result.low]


def edited_alignment(template, j, index, bases, quals, tables, band=None, insert_in_edit=False):
    """Best path through the template with edit index (stream order) at position j, every
    column in its own context. The edited column takes no insertion unless insert_in_edit.
    With band, each column keeps to the rows of the original column it stands for: the
    edited column to column j's after a substitution and to column j-1's after an
    insertion. After a deletion, column j-1 is left only from rows of column j."""
    T = len(template)
    edited = applied(template, j, index)
    columns = template_columns(edited)
    if index != 4 and not insert_in_edit:
        columns[j - 1] = columns[j - 1][:3] + (False,)
    rows = exits = None
    if band is not None:
        if index < 4:
            source = list(range(T + 1))
        elif index == 4:
            source = list(range(j)) + list(range(j + 1, T + 1))
        else:
            source = list(range(j)) + [j - 1] + list(range(j, T + 1))
        rows = [band[c] for c in source]
        if index == 4:
            exits = [None] * len(source)
            exits[j - 1] = band[j]
    return full_alignment(columns, bases, quals, tables, rows, exits)


def test_candidate_scores_equal_realignment_against_each_edit():
    # With a band that holds every row, each score is the best path through the edited
    # template, in that template's contexts, that takes no insertion in the edited column.
    # It equals the edited template's score wherever one of its best paths inserts nothing
    # there, and lies below it elsewhere. The unedited base reads as the floor.
    rng = random.Random(14)
    checked = below = context_changed = last_deletions = 0
    for _ in range(120):
        template, bases, quals = random_pass(rng, 12, 12)
        if len(template) < 2:
            continue
        tables = random_tables(rng)
        result = model.align(template, bases, quals, tables, 0, 28)
        T = len(template)
        assert all(len(rows) == len(bases) + 1 for rows in band_rows(result))
        for j in range(1, T + 1):
            scores = result.candidates(j)
            for index in range(9):
                if index == template[j - 1]:
                    assert scores[index] == FLOOR
                    continue
                expected = edited_alignment(template, j, index, bases, quals, tables)
                real = edited_alignment(template, j, index, bases, quals, tables, insert_in_edit=True)
                assert scores[index] == expected, (template, bases, j, index)
                assert expected <= real
                if index == 4:
                    assert expected == real
                    last_deletions += j == T and real > FLOOR
                following = applied(template, j, index)[j - 1] if index != 4 or j < T else template[j - 2]
                context_changed += j > 1 and following != template[j - 1]
                below += expected < real
                checked += 1
    assert checked > 5000 and context_changed > 3000 and below > 500 and last_deletions > 10, \
        (checked, context_changed, below, last_deletions)


def test_candidate_scores_keep_to_the_band():
    # With a band narrower than the alignment, each score is the best such path through
    # the rows of the original columns. Subreads held at the band's edges or just past them,
    # and subreads that drift across it, make some edits' best paths leave the band.
    rng = random.Random(31)
    tables = model.default_tables()
    checked = cut = 0
    cases = []
    for offset in (-12, 11, 12, -13):
        truth = gen_cases.random_template(rng, 30)
        cases.append((truth, *gen_cases.held_read(rng, truth, offset, 3, 24), 0, tables))
    for kind in ("extra", "missing"):
        truth = gen_cases.random_template(rng, 30)
        cases.append((truth, *gen_cases.drifting_read(rng, truth, kind, 8, 6), 6, random_tables(rng, 40)))
    for template, bases, quals, span, tables in cases:
        result = model.align(template, bases, quals, tables, span, 24)
        band = band_rows(result)
        for j in range(1, len(template) + 1):
            scores = result.candidates(j)
            for index in range(9):
                if index == template[j - 1]:
                    assert scores[index] == FLOOR
                    continue
                expected = edited_alignment(template, j, index, bases, quals, tables, band)
                assert scores[index] == expected, (j, index)
                unbanded = edited_alignment(template, j, index, bases, quals, tables)
                assert expected <= unbanded
                cut += expected < unbanded
                checked += 1
    assert checked == 6 * 30 * 8 and 50 < cut < checked // 2, (checked, cut)


def test_recomputed_column_in_the_unedited_context_is_the_forward_column():
    # Column j-1 computed again for n = t[j] is forward column j-1, and for any other n
    # it is column j-1 of the template with n at j, over the same band
    rng = random.Random(32)
    for trial in range(60):
        if trial % 2:
            template, bases, quals = random_pass(rng, 20, 24)
            tables, span = random_tables(rng), rng.randint(0, 6)
        else:
            length = rng.randint(16, 60)
            skew = rng.randint(-length // 8, length // 8)
            template, bases, quals = related_pass(rng, length, skew)
            tables, span = model.default_tables(), abs(skew) + rng.randint(0, 3)
        result = model.align(template, bases, quals, tables, span, 24)
        band = band_rows(result)
        for j in range(1, len(template) + 1):
            assert result.recomputed(j, template[j - 1]) == result.F[j - 1]
            n = rng.choice([b for b in range(4) if b != template[j - 1]])
            other = list(template)
            other[j - 1] = n
            score = full_matrix(template_columns(other), bases, quals, tables, band)
            low = result.low[j - 1]
            column = [score[i][j - 1] if 0 <= i <= len(bases) else FLOOR for i in range(low, low + 24)]
            assert result.recomputed(j, n) == column


def test_candidate_scores_are_scores_of_the_edited_template():
    # No candidate lies above the edited template's own score, the deletion at j = T
    # among them
    rng = random.Random(15)
    below = last_deletions = 0
    for _ in range(60):
        template, bases, quals = random_pass(rng, 12, 12)
        if len(template) < 2:
            continue
        tables = random_tables(rng)
        result = model.align(template, bases, quals, tables, 0, 28)
        for j in range(1, len(template) + 1):
            scores = result.candidates(j)
            for index in range(9):
                score = full_alignment(template_columns(applied(template, j, index)), bases, quals, tables)
                assert scores[index] <= score
                below += scores[index] < score
                last_deletions += index == 4 and j == len(template) and scores[index] > FLOOR
    assert below > 0 and last_deletions > 10, (below, last_deletions)


def test_scores_saturate_at_the_floor():
    template, bases, quals, tables, span = gen_cases.saturating_pass()
    stream = model.pass_stream(template, bases, quals, tables, span, 28)
    scores = [score for _, _, group in stream for score in group]
    assert min(scores) == FLOOR
    assert max(scores) > FLOOR
    assert all(FLOOR <= score <= 0 for score in scores)


def test_pass_stream_order():
    rng = random.Random(15)
    template, bases, quals = related_pass(rng, 20, 2)
    stream = model.pass_stream(template, bases, quals, model.default_tables(), 2, 28)
    assert [(group, position) for group, position, _ in stream] == \
        [(g, j - 1) for j in range(20, 0, -1) for g in (0, 1)]
    assert [len(scores) for _, _, scores in stream] == [5, 5] * 20
    result = model.align(template, bases, quals, model.default_tables(), 2, 28)
    assert stream[0][2] + stream[1][2][:4] == result.candidates(20)
    assert all(scores[4] == result.score() for group, _, scores in stream if group == 1)


# Rounds

def test_round_sums_use_slot_spans():
    rng = random.Random(16)
    truth = [rng.randrange(4) for _ in range(40)]
    reads = [related_pass(rng, 40, skew)[1:] for skew in (-4, 4, 0, 1, 0, -1, 2, 0, 1, 0)]
    reads = [(bases, quals) for bases, quals in reads]
    lengths = [len(bases) for bases, _ in reads]
    assert model.slot_spans(40, lengths) == [4, 2, 1]
    sums = model.round_sums(truth, reads, model.default_tables(), 28)
    expected = [[0] * 10 for _ in range(40)]
    for n, (bases, quals) in enumerate(reads):
        span = [4, 2, 1][n // 4]
        for group, position, scores in model.pass_stream(truth, bases, quals, model.default_tables(), span, 28):
            for index, score in enumerate(scores):
                expected[position][5 * group + index] += score
    assert sums == expected
    assert len({row[model.SCORE_INDEX] for row in sums}) == 1


def test_homopolymer_run_gets_exactly_one_deletion():
    template = model.encode_bases("GAAT")
    tables = model.flat_tables(20)
    sums = model.round_sums(template, reads_of("GAT", 8), tables, 28)
    selection = model.Selection(template, sums)
    assert selection.gains[1] == selection.gains[2] > 0
    assert selection.chosen == [3]
    assert model.decode_bases(selection.new_template) == "GAT"
    window = model.polish(template, reads_of("GAT", 8), tables, 15, 28)
    assert model.decode_bases(window.template) == "GAT"
    assert window.rounds == 2


def test_selection_rule_on_gain_runs():
    assert model.choose_positions([0, 5, 5, 0]) == [3]
    assert model.choose_positions([5, 5, 5, 5]) == [4]
    assert model.choose_positions([1, 2, 3]) == [3]
    assert model.choose_positions([3, 2, 1]) == [1]
    assert model.choose_positions([5, 0, 5]) == [1, 3]
    assert model.choose_positions([0, -1, 0]) == []
    rng = random.Random(17)
    for _ in range(500):
        gains = [rng.choice([-3, 0, 2, 2, 5]) for _ in range(rng.randint(1, 12))]
        chosen = model.choose_positions(gains)
        assert all(b - a > 1 for a, b in zip(chosen, chosen[1:]))
        assert all(gains[j - 1] > 0 for j in chosen)
        for j in range(1, len(gains) + 1):
            run = [k for k in range(1, len(gains) + 1) if gains[k - 1] == gains[j - 1]]
            run = [k for k in run if all(gains[m - 1] == gains[j - 1] for m in range(min(j, k), max(j, k) + 1))]
            assert len([k for k in run if k in chosen]) <= 1


def test_delete_entry_keeps_a_base_that_three_of_eight_passes_lack():
    template = model.encode_bases("ACG")
    reads = reads_of("ACG", 5) + reads_of("AG", 3)
    tables = model.flat_tables(100)
    sums = model.round_sums(template, reads, tables, 28)
    delete_c = sums[1][4]
    # The unedited base is not an edit and reads as the floor in every pass
    assert sums[1][1] == 8 * FLOOR
    # Against AG, an ACG pass inserts its C in column 1 after matching the A, at the
    # stick penalty now that G follows (-100); the AG passes score 0.
    assert delete_c == -500
    assert window_score(model.encode_bases("AG"), reads, tables, 28) == -500
    selection = model.Selection(template, sums)
    assert 2 not in selection.chosen
    assert selection.chosen == []
    for j in range(1, 4):
        row = sums[j - 1]
        best = max(value for index, value in enumerate(row[:9]) if index != template[j - 1])
        assert selection.qualities[j - 1] == min(63, (row[model.SCORE_INDEX] - best) // 8)
    assert sums[1][model.SCORE_INDEX] == -300
    # The deletion is the best alternative, so the quality is its real margin
    assert selection.qualities[1] == 25


def test_deletion_is_taken_against_a_minority_that_holds_the_base():
    template = model.encode_bases("ACG")
    reads = reads_of("AG", 5) + reads_of("ACG", 3)
    tables = model.flat_tables(100)
    assert window_score(model.encode_bases("AG"), reads, tables, 28) == -300
    assert window_score(template, reads, tables, 28) == -500
    window = model.polish(template, reads, tables, 15, 28)
    assert window.template == model.encode_bases("AG")


def test_extra_base_held_by_two_of_eight_passes_is_deleted_under_flat_tables():
    draft, reads, truth = gen_cases.held_base_window({1, 6})
    tables = gen_cases.settled_tables()
    assert window_score(draft, reads, tables) == -72
    assert window_score(truth, reads, tables) == -50
    sums = model.round_sums(draft, reads, tables)
    assert sums[10][4] == -50
    window = model.polish(draft, reads, tables, 4)
    assert model.decode_bases(window.template) == "CATGCTAGTCAGTGCATCGA"
    assert window.rounds == 2 and not window.limit_reached and window.pending == 0
    assert window.history[0].edits() == [(11, "del")]


def test_extra_base_held_by_three_of_eight_passes_is_deleted_under_default_tables():
    draft, reads, truth = gen_cases.held_base_window({1, 3, 6})
    tables = model.default_tables()
    assert window_score(draft, reads, tables) == -762
    assert window_score(truth, reads, tables) == -730
    sums = model.round_sums(draft, reads, tables)
    assert sums[10][4] == -730
    window = model.polish(draft, reads, tables, 4)
    assert model.decode_bases(window.template) == "CATGCTAGTCAGTGCATCGA"
    assert window.rounds == 2 and not window.limit_reached and window.pending == 0
    assert window.history[0].edits() == [(11, "del")]


@pytest.mark.parametrize("name", ["A", "B", "C", "D"])
def test_error_next_to_a_pass_that_crosses_the_column_before_it_is_mended(name):
    draft, reads, truth, tables = gen_cases.crossing_window(name)
    assert window_score(truth, reads, tables) > window_score(draft, reads, tables)
    window = model.polish(draft, reads, tables, 4)
    assert model.decode_bases(window.template) == "CATGCTAGTCAGTGCATCGA"
    assert window.rounds == 2 and not window.limit_reached and window.pending == 0
    first = window.history[0]
    assert len(first.chosen) == 1 and first.new_template == truth
    assert first.gains[first.chosen[0] - 1] == window.history[1].score - first.score


# Candidates leave out the paths that insert in the edited column. Two of the four passes
# that hold the missing A also hold an extra base right after it, and against the truth they
# insert that base in the A's column, so the insertion scores -148 against its real -98 and
# the window keeps the error. A listed miss (design review row 69).
@pytest.mark.xfail(strict=True, reason="the edited column takes no insertion")
def test_insertion_that_passes_follow_with_an_extra_base_is_applied():
    tables = model.Tables([0, 10, 15, 12] * 16, [0, 30, 10] * 16)
    draft = model.encode_bases("CTACATATGTTATCTCCGT")
    truth = model.encode_bases("CTACATATGTTATACTCCGT")
    passes = (["CTACATATGTTATATCTCCGT"] + ["CTACATATGTTATCTCCGT"] * 4
              + ["CTACATATGTTATACTCCGT"] * 2 + ["CTACATATGTTATAGCTCCGT"])
    reads = [(model.encode_bases(text), [30] * len(text)) for text in passes]
    assert window_score(draft, reads, tables) == -145
    assert window_score(truth, reads, tables) == -98
    window = model.polish(draft, reads, tables, 4)
    assert window.template == truth


# A single edit raises S only where the edited template's band holds the paths of its
# candidate. Deleting the T at 3 lifts s from 12 to 13, the fifth pass loses its path in
# the new band, and the window ends on a template that scores -809 against the draft's
# -799. A listed miss (design review row 70).
@pytest.mark.xfail(strict=True, reason="a single edit can move the band off a pass's path")
def test_single_edit_that_moves_the_band_does_not_lower_the_score():
    tables = model.Tables([0, 10, 15, 12] * 16, [0, 30, 10] * 16)
    draft = model.encode_bases("GGTTGCCGACCCGCATCTGGCCTGAGTAGAT")
    passes = ["GGGGGTAGTGTGCCGACCCGCATCTGGCCTGAGTAGAT", "GGTGCCGACCCGCATCTGGCCTGAGTAGAT",
              "GGTGCCGACCCGCATCTGGCCTGAGTAGAT", "TACCCTTAGGTGCCGACCCGCATCTGGCCTGAGTAGAT",
              "GGTGTTATAGGATTGTGCCGACCCGCATCTGGCCTGAGTAGAT", "GGTGCCGACTGGCCTGAGTAGAT",
              "GGTGCCGACCCGCATCTGGCCTGAGTAGAT", "GGTGCCGACCCGCATCTGGCCTGAGTAGAT"]
    reads = [(model.encode_bases(text), [30] * len(text)) for text in passes]
    assert window_score(draft, reads, tables) == -799
    window = model.polish(draft, reads, tables, 3)
    assert window_score(window.template, reads, tables) >= -799


def test_deletion_next_to_a_pass_that_deletes_the_base_before_it():
    # Window A under flat tables: two passes equal to the draft, five to the truth and one
    # to the truth without its C at 10
    draft, reads, truth, tables = gen_cases.crossing_window("A")
    assert window_score(draft, reads, tables) == -84
    assert window_score(truth, reads, tables) == -62
    crossing = reads[6]
    assert len(crossing[0]) == 19
    assert model.align(truth, *crossing, tables, 2, 24).score() == -12
    assert model.align(draft, *crossing, tables, 2, 24).candidates(11)[4] == -12
    sums = model.round_sums(draft, reads, tables)
    assert sums[10][4] == -62
    assert model.Selection(draft, sums).edits() == [(11, "del")]


def cap_sums(template, edits):
    sums = []
    for j, base in enumerate(template, 1):
        row = [-1000] * 9 + [0]
        row[base] = 0
        if j in edits:
            index, gain = edits[j]
            row[index] = gain
        sums.append(row)
    return sums


def test_insertion_cap_drops_lowest_gains_first():
    template = [0] * 256
    insert_c, delete = 6, 4
    edits = {10: (insert_c, 30), 50: (insert_c, 10), 90: (insert_c, 20), 130: (insert_c, 12),
             170: (insert_c, 40), 200: (delete, 25), 220: (delete, 25)}
    selection = model.Selection(template, cap_sums(template, edits))
    assert selection.capped
    assert selection.chosen == [10, 170, 200, 220]
    assert selection.new_length == 256
    assert len(selection.new_template) == 256

    edits = {50: (insert_c, 10), 130: (insert_c, 10), 170: (insert_c, 40), 200: (delete, 25), 220: (delete, 25)}
    selection = model.Selection(template, cap_sums(template, edits))
    assert selection.capped
    assert selection.chosen == [50, 170, 200, 220]

    short = [0] * 250
    selection = model.Selection(short, cap_sums(short, {10: (insert_c, 5), 20: (insert_c, 6)}))
    assert not selection.capped
    assert selection.new_length == 252


def test_round_limit_leaves_last_edits_unapplied():
    rng = random.Random(11)
    truth = [rng.randrange(4) for _ in range(48)]
    draft = truth[:10] + truth[13:]
    reads = [gen_cases.sequence_read(rng, truth) for _ in range(8)]
    tables = model.default_tables()
    full = model.polish(draft, reads, tables, 15, 28)
    assert full.rounds >= 3 and not full.limit_reached
    limited = model.polish(draft, reads, tables, 2, 28)
    assert limited.rounds == 2 and limited.limit_reached and limited.pending > 0
    assert limited.template == full.history[0].new_template
    assert limited.qualities == full.history[1].qualities
    assert limited.template != limited.history[1].new_template

    # Round 3 chooses two edits, and ahead of the limit round it applies only the better
    third = full.history[2]
    assert len(third.chosen) == 2 and not third.reverted
    limited = model.polish(draft, reads, tables, 4, 28)
    assert limited.rounds == 4 and limited.limit_reached
    assert limited.history[2].applied == [third.single]
    assert limited.template == model.apply_edit(third.template, third.single, third.best[third.single - 1])
    assert limited.qualities == limited.history[3].qualities
    assert limited.history[3].score > third.score


def window_score(template, reads, tables, width=model.DEFAULT_WIDTH):
    """Total banded score of a template over the window's passes."""
    spans = model.slot_spans(len(template), [len(bases) for bases, _ in reads])
    return sum(model.align(template, bases, quals, tables, spans[n // 4], width).score()
               for n, (bases, quals) in enumerate(reads))


def uninserted_scores(template, reads, tables):
    """For each position j, the window's best paths that insert nothing in column j."""
    scores = []
    for j in range(1, len(template) + 1):
        columns = template_columns(template)
        columns[j - 1] = columns[j - 1][:3] + (False,)
        scores.append(sum(full_alignment(columns, bases, quals, tables) for bases, quals in reads))
    return scores


def unedited_base_pricing(template, sums, reads, tables):
    """A selection that measures gains from the paths that insert nothing in column j
    instead of the pass scores."""
    rows = [row[:9] + [score] for row, score in zip(sums, uninserted_scores(template, reads, tables))]
    return model.Selection(template, rows)


def applied(template, position, index):
    edited = list(template)
    if index < 4:
        edited[position - 1] = index
    elif index == 4:
        del edited[position - 1]
    else:
        edited.insert(position - 1, index - 5)
    return edited


def best_single_edit(draft, reads, tables):
    """The window's best score over every single edit of the draft."""
    return max(window_score(applied(draft, j, index), reads, tables)
               for j in range(1, len(draft) + 1) for index in range(9) if index != draft[j - 1])


def test_settled_draft_comes_back_unedited():
    tables = gen_cases.settled_tables()
    draft, reads = gen_cases.settled_window()
    inserted = applied(draft, 1, 5 + model.BASES.index("C"))
    assert window_score(draft, reads, tables) == -305
    assert window_score(inserted, reads, tables) == -334
    assert best_single_edit(draft, reads, tables) == -327

    # The best paths insert in column 1, so the paths that insert nothing there lie
    # below the passes' scores. sub(t[1]) is not scored.
    sums = model.round_sums(draft, reads, tables, 26)
    assert uninserted_scores(draft, reads, tables)[0] == -342
    assert sums[0][draft[0]] == 8 * FLOOR
    assert sums[0][5 + model.BASES.index("C")] == -334
    assert sums[0][model.SCORE_INDEX] == -305

    # Priced from those paths, the insertion and its deletion take turns
    template = draft
    history = []
    for _ in range(3):
        selection = unedited_base_pricing(template, model.round_sums(template, reads, tables, 26), reads, tables)
        history.append(selection.edits())
        template = selection.new_template
    assert history == [[(1, "ins C")], [(1, "del")], [(1, "ins C")]]

    selection = model.Selection(draft, sums)
    assert selection.gains[0] == -29 and selection.chosen == []
    for limit in (2, 3):
        window = model.polish(draft, reads, tables, limit, 26)
        assert window.template == draft
        assert window.rounds == 1 and window.pending == 0 and not window.limit_reached


def test_edit_that_changes_the_context_before_it_is_priced_in_that_context():
    tables = gen_cases.settled_tables()
    draft, reads = gen_cases.context_window()
    inserted = applied(draft, 4, 5 + model.BASES.index("A"))
    assert window_score(draft, reads, tables) == -279
    assert window_score(inserted, reads, tables) == -281
    assert best_single_edit(draft, reads, tables) == -281

    # The inserted A changes column 3's context from (A, C) to (A, A). Column 3 kept in
    # (A, C), the same paths score -276.
    columns = template_columns(inserted)
    columns[2] = template_columns(draft)[2]
    assert sum(full_alignment(columns, bases, quals, tables) for bases, quals in reads) == -276

    sums = model.round_sums(draft, reads, tables, 26)
    assert sums[3][5 + model.BASES.index("A")] <= -281
    selection = model.Selection(draft, sums)
    assert selection.chosen == [] and max(selection.gains) < 0
    for limit in (2, 3):
        window = model.polish(draft, reads, tables, limit, 26)
        assert window.template == draft
        assert window.rounds == 1 and window.pending == 0 and not window.limit_reached


def polished_windows(seed, count, tables_of):
    rng = random.Random(seed)
    for n in range(count):
        tables = tables_of(rng)
        truth = gen_cases.random_template(rng, rng.randint(30, 80))
        draft = truth if n % 2 == 0 else gen_cases.make_draft(rng, truth, 1, 1, 1)
        reads = [gen_cases.sequence_read(rng, truth, 0.03, 0.04, 0.04) for _ in range(rng.randint(8, 12))]
        yield draft, reads, tables, model.polish(draft, reads, tables, 6, 26)


def lowering_edits(draft, reads, tables, window):
    """Chosen edits that alone do not raise the window's score, and kept templates that
    score no higher than the kept template before them."""
    found = []
    kept = None
    for selection in window.history:
        score = window_score(selection.template, reads, tables)
        assert score == selection.score
        if selection.reverted:
            assert kept is not None and score <= kept
            continue
        if kept is not None and score <= kept:
            found.append((selection.template, "kept"))
        kept = score
        if selection.next_template is None:
            continue
        for j in selection.chosen:
            edited = applied(selection.template, j, selection.best[j - 1])
            if window_score(edited, reads, tables) <= score:
                found.append((selection.template, j))
    assert window.template == [s for s in window.history if not s.reverted][-1].template
    return found


def context_free_tables(rng):
    insert = rng.randint(5, 20)
    return model.Tables([0, insert, insert, rng.randint(5, 20)] * 16,
                        [0, rng.randint(10, 40), rng.randint(0, 15)] * 16)


def test_applied_edits_raise_the_score_under_context_free_tables():
    for draft, reads, tables, window in polished_windows(23, 30, context_free_tables):
        assert lowering_edits(draft, reads, tables, window) == []


def test_applied_edits_raise_the_score():
    def tables_of(rng):
        return model.default_tables() if rng.random() < 0.5 else gen_cases.settled_tables()
    found = []
    for draft, reads, tables, window in polished_windows(24, 30, tables_of):
        found += lowering_edits(draft, reads, tables, window)
    assert found == []


def test_rounds_raise_the_score_when_two_edits_serve_the_same_passes():
    rng = random.Random(9077)
    truth = gen_cases.random_template(rng, rng.randint(60, 140))
    errors = rng.randint(1, 2 if len(truth) < 90 else 3)
    draft = gen_cases.make_draft(rng, truth, errors, errors, errors)
    count = rng.choice([8, 8, 12, 16])
    reads = [gen_cases.sequence_read(rng, truth, 0.03, 0.04, 0.04) for _ in range(count)]
    tables = gen_cases.wide_tables()
    window = model.polish(draft, reads, tables, 15)
    assert lowering_edits(draft, reads, tables, window) == []
    assert not window.limit_reached


def test_round_that_lowers_the_score_falls_back_to_the_best_single_edit():
    tables = model.default_tables()
    draft, reads = gen_cases.shared_passes_window()
    assert window_score(draft, reads, tables) == -1377
    both = applied(applied(draft, 18, 4), 14, 4)
    assert window_score(both, reads, tables) == -1382
    assert window_score(applied(draft, 14, 4), reads, tables) == -1358
    assert window_score(applied(draft, 18, 4), reads, tables) == -1358

    # The round before the limit applies only its best single edit
    limited = model.polish(draft, reads, tables, 2)
    assert limited.template == applied(draft, 18, 4)
    assert limited.rounds == 2 and limited.limit_reached
    assert [s.score for s in limited.history] == [-1377, -1358]
    assert limited.history[0].chosen == [14, 18] and limited.history[0].applied == [18]
    assert [limited.history[0].gains[j - 1] for j in (14, 18)] == [19, 19]
    assert limited.qualities == limited.history[1].qualities

    # Both deletions lower the score, so the next round goes back to one of them
    window = model.polish(draft, reads, tables, 15)
    assert window_score(window.template, reads, tables) >= -1358
    assert window.rounds < 15 and not window.limit_reached
    assert [s.score for s in window.history[:3]] == [-1377, -1382, -1358]
    assert [s.reverted for s in window.history[:3]] == [False, True, False]
    assert window.history[1].next_template == applied(draft, 18, 4)
    assert lowering_edits(draft, reads, tables, window) == []


def test_polishing_reduces_edit_distance_to_truth():
    rng = random.Random(19)
    tables = model.default_tables()
    before = after = 0
    for length in (40, 64, 80):
        truth = gen_cases.random_template(rng, length)
        draft = gen_cases.make_draft(rng, truth, 1, 1, 2)
        reads = [gen_cases.sequence_read(rng, truth) for _ in range(8)]
        window = model.polish(draft, reads, tables, 15, 28)
        assert gen_cases.edit_distance(window.template, truth) < gen_cases.edit_distance(draft, truth)
        before += gen_cases.edit_distance(draft, truth)
        after += gen_cases.edit_distance(window.template, truth)
    assert after == 0 < before


# Link and stream

def good_window(rng, identifier=0x1234, length=32, limit=15):
    truth = gen_cases.random_template(rng, length)
    draft = gen_cases.make_draft(rng, truth, 0, 0, 1)
    reads = [gen_cases.sequence_read(rng, truth) for _ in range(8)]
    return draft, reads, model.window_packet(identifier, limit, draft, reads)


def statuses(flits, tables=None):
    engine = model.Engine(28, tables)
    engine.run(flits)
    return [report["status"] for report in engine.reports]


def exact_reads(rng, truth, lengths):
    return [gen_cases.read_of_length(rng, truth, length) for length in lengths]


def test_rejection_rules():
    rng = random.Random(20)
    tables = model.default_tables()
    truth = gen_cases.random_template(rng, 32)
    reads = exact_reads(rng, truth, [32] * 24)
    lines = model.window_lines(32, [32] * 8)
    boundary = [
        (model.window_packet(1, 0, truth, reads[:8]), model.window_packet(2, 1, truth, reads[:8])),
        (model.window_packet(3, 15, truth[:15], exact_reads(rng, truth, [30] * 8)),
         model.window_packet(4, 15, truth[:16], exact_reads(rng, truth, [32] * 8))),
        (model.window_packet(5, 15, truth, reads[:7]), model.window_packet(6, 15, truth, reads[:8])),
        (model.window_packet(7, 15, truth, reads + reads[:1], passes=25), model.window_packet(8, 15, truth, reads)),
        (model.window_packet(9, 15, truth, exact_reads(rng, truth, [15] + [32] * 7)),
         model.window_packet(10, 15, truth, exact_reads(rng, truth, [16] + [32] * 7))),
        (model.window_packet(11, 15, truth[:20], exact_reads(rng, truth, [41] + [32] * 7)),
         model.window_packet(12, 15, truth[:20], exact_reads(rng, truth, [40] + [32] * 7))),
        (model.window_packet(13, 15, truth, reads[:8], lines=lines + 1),
         model.window_packet(14, 15, truth, reads[:8], lines=lines)),
        (model.window_packet(15, 15, truth, reads[:8], lines=lines - 1),
         model.window_packet(16, 15, truth, reads[:8], lines=lines)),
    ]
    for rejected, accepted in boundary:
        assert statuses(rejected + accepted, tables) == [1, 0]
    assert len(model.window_packet(13, 15, truth, reads[:8], lines=lines + 1)) == 2 * (lines + 1)

    engine = model.Engine(28, tables)
    beats = engine.run([(5 << 60) | 0xBEEF, 0] + model.window_packet(17, 15, truth, reads[:8]))
    assert [report["status"] for report in engine.reports] == [3, 3, 0]
    assert beats[0] == (1 << 72) | (0xFF << 64) | (3 << 32) | 0xBEEF
    assert beats[1] == (1 << 72) | (0xFF << 64) | (3 << 32)


def test_tables_reset_to_zero_and_persist_across_windows():
    rng = random.Random(21)
    draft, reads, window = good_window(rng)
    engine = model.Engine(28)
    engine.run(window)
    zero = engine.reports[0]["window"]
    assert zero.template == draft and zero.rounds == 1 and set(zero.qualities) == {0}

    tables = model.default_tables()
    configured = model.Engine(28)
    beats = configured.run(model.config_packet(tables.writes()) + window + window)
    assert configured.tables == tables
    first, second = [report["window"] for report in configured.reports]
    assert first.template == second.template and first.qualities == second.qualities
    assert len(beats) == 2 * (1 + 4)

    partial = model.Engine(28, tables)
    ignored = (0 << 15) | (5 << 8) | 200
    kind_three = (1 << 15) | ((64 + 4 * 3 + 3) << 8) | 201
    written = (1 << 15) | (6 << 8) | 202
    partial.run([(1 << 60) | 1, ignored | (kind_three << 16) | (written << 32)])
    expected = tables.copy()
    expected.transition[6] = 202
    assert partial.tables == expected


def test_output_beat_format():
    window = model.WindowResult()
    window.template = [i % 4 for i in range(37)]
    window.qualities = [(7 * i) % 64 for i in range(37)]
    window.rounds = 3
    window.capped = True
    window.limit_reached = False
    beats = model.consensus_beats(0xA5C3, window)
    assert len(beats) == 1 + 5
    last, keep, data = model.split_beat(beats[0])
    assert (last, keep) == (0, 0xFF)
    assert data == 0xA5C3 | (37 << 16) | (3 << 25) | (0 << 32) | (1 << 36)
    for m, value in enumerate(beats[1:]):
        last, keep, data = model.split_beat(value)
        assert last == (m == 4)
        assert keep == (0xFF if m < 4 else 0x1F)
        for n in range(8):
            byte = (data >> (8 * n)) & 0xFF
            position = 8 * m + n
            if position < 37:
                assert byte == window.template[position] | (window.qualities[position] << 2)
            else:
                assert byte == 0

    report = model.report_beats(0x0042, model.STATUS_REJECTED)
    assert report == [(1 << 72) | (0xFF << 64) | (1 << 32) | 0x42]

    window.template = window.template[:32]
    window.qualities = window.qualities[:32]
    window.limit_reached = True
    beats = model.consensus_beats(7, window)
    assert len(beats) == 5
    assert model.split_beat(beats[-1])[:2] == (1, 0xFF)
    assert (beats[0] >> 37) & 1 == 1


def test_engine_stream_for_a_polished_window():
    rng = random.Random(22)
    tables = model.default_tables()
    draft, reads, window = good_window(rng, 0x0777, 40, 15)
    beats = model.Engine(28, tables).run(model.config_packet(tables.writes()) + window)
    direct = model.polish(draft, reads, tables, 15, 28)
    header = model.split_beat(beats[0])[2]
    assert header & 0xFFFF == 0x0777
    assert (header >> 16) & 0x1FF == len(direct.template)
    assert (header >> 25) & 0xF == direct.rounds
    assert (header >> 32) & 0xF == 0
    assert beats == model.consensus_beats(0x0777, direct)


# Committed cases are current

def read_hex(path):
    with open(path) as handle:
        comment = handle.readline()
        words = [int(line, 16) for line in handle.read().split()]
    assert comment.startswith("// generated by model/gen_cases.py")
    assert words[0] == len(words) - 1
    return comment, words[1:]


def signed(word):
    return word - (1 << 32) if word >> 31 else word


@pytest.mark.parametrize("path", sorted(glob.glob(os.path.join(CASES, "pass_*.hex"))))
def test_pass_case_matches_model(path):
    comment, words = read_hex(path)
    assert "--width %d," % words[3] in comment
    T, L, span, width = words[0] + 1, words[1] + 1, words[2], words[3]
    tables = model.Tables(words[4:68], words[68:116])
    template = words[116:116 + T]
    subread = words[116 + T:116 + T + L]
    expected = []
    for group, position, scores in model.pass_stream(template, [b & 3 for b in subread],
                                                     [b >> 2 for b in subread], tables, span, width):
        expected += [position] + scores
    assert [signed(w) for w in words[116 + T + L:]] == expected


def test_case_files_present():
    names = {os.path.basename(path) for path in glob.glob(os.path.join(CASES, "*.hex"))}
    for name in ("pass_equal", "pass_short", "pass_long", "pass_small", "pass_crossing"):
        assert name + ".hex" in names
    for name in ("workload_a", "workload_b", "workload_c", "passes24", "slope", "growth",
                 "limit", "config", "errors", "small", "edges"):
        assert name + ".lnk.hex" in names and name + ".cns.hex" in names


@pytest.mark.parametrize("name", ["workload_a", "workload_b", "workload_c", "passes24", "slope",
                                  "growth", "limit", "config", "errors", "small", "edges"])
def test_link_case_matches_model(name):
    comment, flits = read_hex(os.path.join(CASES, name + ".lnk.hex"))
    _, beats = read_hex(os.path.join(CASES, name + ".cns.hex"))
    width = int(comment.split("--width ")[1].split(",")[0])
    tables = model.default_tables() if "tables of workload_a" in comment else None
    assert model.Engine(width, tables).run(flits) == beats


def test_passes24_window_ends_on_an_odd_line_count():
    _, flits = read_hex(os.path.join(CASES, "passes24.lnk.hex"))
    first = 1 + (flits[0] & 0xFF)
    header = flits[first]
    lines = (header >> 44) & 0x1FF
    assert header >> 60 == 2 and (header >> 36) & 0x1F > 8
    assert lines % 2 == 1
    assert flits[first + 2 * lines] >> 60 == 2
