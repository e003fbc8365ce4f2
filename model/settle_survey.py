"""Counts polished windows that settle although a single edit of the output raises S."""

import argparse
import multiprocessing
import os
import random
import subprocess
import sys
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccs_model as model
import gen_cases

OLD_REVISION = "28028e4"
FAMILIES = ["flat", "standard", "random"]
KINDS = ["extra", "wrong", "missing"]
ROUND_LIMIT = 15
WIDTH = model.DEFAULT_WIDTH

old_model = None


def load_old_model(revision):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = subprocess.run(["git", "-C", root, "show", revision + ":model/ccs_model.py"],
                            capture_output=True, text=True, check=True).stdout
    module = types.ModuleType("ccs_model_" + revision)
    exec(compile(source, "%s:model/ccs_model.py" % revision, "exec"), module.__dict__)
    return module


def start_worker(revision):
    global old_model
    if revision is not None:
        old_model = load_old_model(revision)


# Windows

def random_tables(rng):
    transition = []
    for _ in range(16):
        transition += [rng.randint(0, 4), rng.randint(6, 16), rng.randint(10, 24), rng.randint(8, 24)]
    match, mismatch, insert = rng.randint(2, 8), rng.randint(5, 15), rng.randint(2, 6)
    mismatch_top, insert_top = rng.randint(30, 45), rng.randint(8, 14)
    emission = []
    for bin_ in range(16):
        emission += [match - match * bin_ // 15,
                     mismatch + (mismatch_top - mismatch) * bin_ // 15,
                     insert + (insert_top - insert) * bin_ // 15]
    return model.Tables(transition, emission)


def family_tables(family, rng):
    if family == "flat":
        return gen_cases.settled_tables()
    if family == "standard":
        return model.default_tables()
    return random_tables(rng)


def make_window(seed, family, number):
    """A draft of 60 to 160 bases with one error that three of the passes also hold."""
    rng = random.Random("%d-%s-%d" % (seed, family, number))
    tables = family_tables(family, rng)
    kind = KINDS[number % 3]
    length = rng.randint(60, 160) + {"extra": -1, "wrong": 0, "missing": 1}[kind]
    truth = gen_cases.random_template(rng, length)
    place = rng.randrange(6, length - 6)
    draft = list(truth)
    if kind == "extra":
        draft.insert(place, rng.randrange(4))
    elif kind == "wrong":
        draft[place] = (draft[place] + rng.randint(1, 3)) % 4
    else:
        del draft[place]
    count = rng.randint(8, 12)
    sources = [draft] * 3 + [truth] * (count - 3)
    rng.shuffle(sources)
    reads = [gen_cases.sequence_read(rng, source, 0.03, 0.04, 0.04) for source in sources]
    return kind, tables, truth, draft, reads


# Single edits of a template

def window_score(template, reads, tables):
    spans = model.slot_spans(len(template), [len(bases) for bases, _ in reads])
    return sum(model.align(template, bases, quals, tables, spans[n // 4], WIDTH).score()
               for n, (bases, quals) in enumerate(reads))


def through_column(result, column, j, exit_column, b, context):
    """Best score of paths from column j-1 (given for the band of column j-1) through a column
    of base b in the given context, insertions included, over the band of column exit_column
    and left by that column's exits."""
    pt, em = result.tables.transition, result.tables.emission
    r, q = result.bases, result.quals
    successor = context % 4
    low_before, low = result.low[j - 1], result.low[exit_column]
    cells = [model.FLOOR] * result.width
    best = model.FLOOR
    for k in range(result.width):
        i = low + k
        if i < 0 or i > result.L:
            continue
        kb = i - low_before
        value = model.FLOOR
        if 0 <= kb < result.width:
            value = model.sat(column[kb] - pt[4 * context + model.DELETE])
        if i >= 1:
            bin_ = q[i - 1] >> 2
            if 0 <= kb - 1 < result.width:
                emit = em[3 * bin_ + (model.EMIT_MATCH if r[i - 1] == b else model.EMIT_MISMATCH)]
                value = max(value, model.sat(column[kb - 1] - pt[4 * context + model.MATCH] - emit))
            if k >= 1:
                move = model.BRANCH if r[i - 1] == successor else model.STICK
                value = max(value, model.sat(cells[k - 1] - pt[4 * context + move] - em[3 * bin_ + model.EMIT_INSERT]))
        cells[k] = value
        best = max(best, model.sat(value + result.X[exit_column][k]))
    return best


def edit_scores(template, reads, tables, indels):
    """Summed scores of single edits by position and stream index. A substitution keeps the
    band, so its score is exact. Insertions and deletions move the band, so they get the
    edited template's unbanded score, which bounds its banded score from above."""
    T = len(template)
    spans = model.slot_spans(T, [len(bases) for bases, _ in reads])
    scores = {}
    for n, (bases, quals) in enumerate(reads):
        if indels:
            result = model.align(template, bases, quals, tables, 0, 2 * max(T, len(bases) + 1) + 2)
        else:
            result = model.align(template, bases, quals, tables, spans[n // 4], WIDTH)
        for j in range(1, T + 1):
            successor = result.t(j + 1) if j < T else None
            columns = [result.recomputed(j, base) for base in range(4)]
            found = []
            if indels:
                after = successor if j < T else result.t(T - 1)
                low = result.low[j - 1]
                deletion = max(model.sat(value + result.value(result.X, low + k, j))
                               for k, value in enumerate(columns[after]))
                found.append((4, deletion))
                for b in range(4):
                    found.append((5 + b, through_column(result, columns[b], j, j - 1, b, 4 * b + result.t(j))))
            else:
                for b in range(4):
                    if b != template[j - 1]:
                        context = 4 * b + (b if j == T else successor)
                        found.append((b, through_column(result, columns[b], j, j, b, context)))
            for index, score in found:
                scores[j, index] = scores.get((j, index), 0) + score
    return scores


def raising_edit(template, reads, tables, kind):
    """Whether a single edit raises S: for an extra base any deletion, otherwise any edit."""
    score = window_score(template, reads, tables)
    if kind != "extra":
        if max(edit_scores(template, reads, tables, False).values()) > score:
            return True
    # Realign only the insertions and deletions whose unbanded score tops S
    bounds = edit_scores(template, reads, tables, True)
    tried = set()
    for (j, index), bound in sorted(bounds.items(), key=lambda item: -item[1]):
        if bound <= score:
            break
        if kind == "extra" and index != 4:
            continue
        edited = tuple(model.apply_edit(template, j, index))
        if edited not in tried:
            tried.add(edited)
            if window_score(list(edited), reads, tables) > score:
                return True
    return False


def survey_window(task):
    seed, family, number = task
    kind, tables, truth, draft, reads = make_window(seed, family, number)
    outcomes = []
    checked = {}
    for engine in (model, old_model):
        if engine is None:
            outcomes.append(None)
            continue
        window = engine.polish(draft, reads, tables, ROUND_LIMIT, WIDTH)
        key = tuple(window.template)
        if not window.limit_reached and key not in checked:
            checked[key] = raising_edit(window.template, reads, tables, kind)
        better = not window.limit_reached and checked[key]
        outcomes.append((window.limit_reached, window.template == truth, better))
    return family, kind, outcomes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=150, help="windows per table family")
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--old", default=OLD_REVISION, help="revision of the old model")
    arguments = parser.parse_args()

    revision = arguments.old
    try:
        load_old_model(revision)
    except (OSError, subprocess.CalledProcessError) as error:
        print("old model of %s not loaded (%s), current model only" % (revision, error))
        revision = None

    tasks = [(arguments.seed, family, number) for family in FAMILIES for number in range(arguments.windows)]
    counts = {}
    with multiprocessing.Pool(arguments.processes, start_worker, (revision,)) as pool:
        for family, kind, outcomes in pool.imap_unordered(survey_window, tasks):
            row = counts.setdefault((family, kind), [0] + [0] * 6)
            row[0] += 1
            for offset, outcome in enumerate(outcomes):
                if outcome is not None:
                    for field, flag in enumerate(outcome):
                        row[1 + 3 * offset + field] += flag

    print("seed %d, %d windows per family, round limit %d, W = %d, old model %s"
          % (arguments.seed, arguments.windows, ROUND_LIMIT, WIDTH, revision or "not run"))
    print("settled+edit: returned before the round limit although a single edit raises S")
    for family in FAMILIES:
        print()
        print("%-8s  %-7s  %7s  %25s  %25s" % ("tables", "error", "windows", "current model", "old model"))
        print("%-8s  %-7s  %7s  %7s %5s %11s  %7s %5s %11s" % ("", "", "", "limit", "truth", "settled+edit",
                                                              "limit", "truth", "settled+edit"))
        for kind in KINDS:
            row = counts.get((family, kind), [0] * 7)
            old = row[4:] if revision else ["-"] * 3
            print("%-8s  %-7s  %7d  %7d %5d %11d  %7s %5s %11s" % (family, kind, row[0], *row[1:4], *old))


if __name__ == "__main__":
    main()
