import json
import re
from pathlib import Path

import pytest

from rob_model import (ENTRIES, Packet, blocks, check_order, first_violation, main, predict,
                       run, signature)

LINE = 0x1234
FULL = 0xFFFF


def packet(origin, seq, pred=None, line=LINE, mask=FULL, **extra):
    return {"event": "packet", "origin": origin, "seq": seq, "pred": pred, "line": line,
            "mask": mask, **extra}


def commit(origin, seq, **extra):
    return {"event": "commit", "origin": origin, "seq": seq, **extra}


def advance(origin, count, start=0, commits=False):
    """Packets that move the edge of `origin` by `count`, each on a line of its own."""
    events = []
    for step in range(count):
        seq = (start + step) % (1 << 14)
        events.append(packet(origin, seq, line=0x100000000 + step))
        if commits:
            events.append(commit(origin, seq))
    return events


def results(prediction):
    return [outcome.result for outcome in prediction["outcomes"]]


OPEN = {"event": "open"}
RESET = {"event": "core_reset"}


# classification

def test_classification_table():
    events = [OPEN,
              packet(1, 0),
              packet(1, 0),
              packet(1, 70),
              packet(1, 8192),
              packet(1, 8193),
              packet(1, 16383),
              packet(1, 5, pred=3),
              packet(1, 3, pred=0)]
    prediction = predict(events)
    assert results(prediction) == ["admitted", "duplicate", "nack_window", "nack_window",
                                   "duplicate", "duplicate", "admitted", "admitted"]
    credited = [outcome.credited for outcome in prediction["outcomes"]]
    assert credited[6] is True and credited[7] is False
    assert prediction["violation"] is None


def test_closed_ingress_discards():
    prediction = predict([packet(2, 0), OPEN, packet(2, 0), {"event": "close"}, packet(2, 1)])
    assert results(prediction) == ["discarded", "admitted", "discarded"]
    assert prediction["commit_sets"] == [[2]]


def test_edge_wraps_modulo():
    events = [OPEN] + advance(3, 16380)
    events += [packet(3, 2, pred=16381, line=0x77),
               packet(3, 16381, line=0x77),
               packet(3, 60),
               packet(3, 16380, line=0x88)]
    model = run(events)
    waiter, waker = model.outcomes[-4:-2]
    assert [outcome.result for outcome in model.outcomes[-4:]] == [
        "admitted", "admitted", "nack_window", "admitted"]
    assert waiter.credited is True and waker.early is True
    assert (waker.ident, waiter.ident) in model.order
    assert model.windows[3].edge == 16382 and model.windows[3].bitmap == 1 << 4
    assert model.epochs[0][-3].pred_passed is True


# design review findings

def test_r1_distant_predecessor_has_passed():
    events = [OPEN] + advance(4, 10000, commits=True)
    events += [packet(4, 10000, pred=0), packet(4, 10005, pred=1808, line=0x99)]
    prediction = predict(events)
    near, far = prediction["outcomes"][-2:]
    assert near.result == "admitted" and near.credited is False and near.early is True
    assert far.result == "admitted" and far.credited is False and far.early is True


def test_r1_reach_ends_at_half_range():
    newer = Packet(origin=4, seq=10000, pred=10000 - 8192, line=LINE, mask=1)
    older = Packet(origin=4, seq=10000 - 8191, pred=None, line=LINE, mask=1)
    assert not blocks(older, newer)
    newer = Packet(origin=4, seq=10000, pred=10000 - 8191, line=LINE, mask=1)
    assert blocks(older, newer)


def test_r2_false_signature_match_on_full_slice():
    other_line = LINE ^ (signature(LINE) << 20) ^ signature(LINE)
    assert other_line != LINE and signature(other_line) == signature(LINE)
    events = [OPEN] + [packet(4, seq, pred=0) for seq in range(1, ENTRIES + 1)]
    events += [packet(4, ENTRIES + 1, pred=0, nack_credit=True),
               packet(4, 40, line=other_line),
               commit(4, 40),
               packet(4, 0),
               commit(4, 0)]
    events += [commit(4, seq) for seq in range(1, ENTRIES + 1)]
    model = run(events, complete=True)
    assert model.violation is None
    false_match = model.outcomes[ENTRIES + 2]
    assert false_match.result == "admitted" and false_match.early is True


def test_r2_no_predecessor_is_never_blocked():
    older = Packet(origin=4, seq=1, pred=0, line=LINE, mask=FULL)
    newer = Packet(origin=4, seq=40, pred=None, line=LINE, mask=FULL)
    assert not blocks(older, newer)


def test_r3_credits_return_only_from_credited_entries():
    events = [OPEN, {"event": "credit_limit", "value": 1},
              packet(8, 1, pred=0),
              packet(8, 3, pred=1, nack_credit=True),
              packet(8, 0),
              commit(8, 0),
              packet(8, 2, pred=1),
              commit(8, 1),
              commit(8, 2)]
    model = run(events, complete=True)
    assert model.violation is None
    assert model.outcomes[3].credited is False and model.outcomes[3].early is False
    assert model.credits_in_use == [0, 0, 0, 0]

    # with no credit in use a credit NACK is a fault
    events += [packet(8, 4, pred=3, nack_credit=True)]
    assert "credit NACK with 0 of 1" in first_violation(events)


def test_r3_credit_bounds():
    # the commit of another origin makes the log one of observed commits
    events = [OPEN, {"event": "credit_limit", "value": 2}, packet(13, 0), commit(13, 0)]
    events += [packet(12, seq, pred=0) for seq in range(1, 10)]
    assert first_violation(events, complete=False) is None
    events += [packet(12, 10, pred=0)]
    assert "credited admission with 9 credited packets" in first_violation(events, complete=False)

    events = [OPEN, {"event": "credit_limit", "value": 0}, packet(12, 2, pred=1)]
    assert "CREDIT_LIMIT 0" in predict(events)["violation"]

    assert run([{"event": "credit_limit", "value": 40}]).credit_limit == ENTRIES
    events = [{"event": "credit_limit", "value": 3}, {"event": "register_reset"}]
    assert run(events).credit_limit == ENTRIES


def test_r3_credit_nack_only_for_waiting_packets():
    events = [OPEN, packet(5, 0, nack_credit=True)]
    assert "whose predecessor has passed" in predict(events)["violation"]


def test_r5_back_to_back_headers_see_each_update():
    events = [OPEN,
              packet(6, 1, line=0x10),
              packet(6, 0, line=0x20),
              packet(6, 2, pred=1, line=0x10),
              packet(6, 2, line=0x30)]
    prediction = predict(events)
    assert results(prediction) == ["admitted", "admitted", "admitted", "duplicate"]
    assert prediction["outcomes"][3].credited is False


def test_r7_core_reset_restarts_every_origin():
    events = [OPEN] + advance(7, 10000, commits=True) + advance(9, 3000, commits=True)
    events += [packet(7, 10000, pred=9999), RESET, OPEN,
               packet(7, 10000), packet(9, 3000), packet(7, 0), packet(9, 0)]
    prediction = predict(events)
    assert results(prediction)[-4:] == ["duplicate", "nack_window", "admitted", "admitted"]
    assert len(prediction["commit_sets"]) == 2
    assert len(prediction["commit_sets"][1]) == 2


def test_r7_packet_outstanding_at_reset_must_not_commit():
    events = [OPEN, packet(7, 1, pred=0), RESET, OPEN, packet(7, 0), commit(7, 1)]
    assert "not admitted and outstanding in epoch 1" in first_violation(events)


def test_r8_cut_packet_and_closed_ingress_after_reset():
    events = [OPEN, packet(11, 0, mask=0xFF00, beats=[1]),
              RESET,
              packet(11, 1),
              OPEN,
              packet(11, 0, mask=0x0101, beats=[2, 3]),
              commit(11, 0, beats=[2, 3])]
    model = run(events, complete=True)
    assert model.violation is None
    assert [outcome.result for outcome in model.outcomes] == ["admitted", "discarded", "admitted"]
    assert [[entry.ident for entry in epoch] for epoch in model.epochs] == [[1], [5]]


# commit order

def test_late_predecessor_on_same_words_commits_early():
    events = [OPEN] + advance(13, 10000, commits=True)
    events += [packet(13, 10001, pred=10000), packet(13, 10000, pred=1000)]
    prediction = predict(events)
    later, earlier = prediction["outcomes"][-2:]
    assert later.credited is True and later.early is False
    assert earlier.credited is False and earlier.early is True
    assert (earlier.ident, later.ident) in prediction["order"]
    assert (later.ident, earlier.ident) not in prediction["order"]

    good = events + [commit(13, 10000), commit(13, 10001)]
    assert first_violation(good) is None
    bad = events + [commit(13, 10001), commit(13, 10000)]
    assert "ahead of seq 10000" in first_violation(bad)


def test_check_order_against_prediction():
    events = [OPEN, packet(14, 1, pred=0), packet(14, 2, pred=1), packet(14, 0),
              packet(14, 3, line=0x55), packet(14, 70)]
    prediction = predict(events)
    assert prediction["order"] == [(1, 2), (3, 1), (3, 2)]
    assert check_order(prediction, [{"origin": 14, "seq": seq} for seq in (3, 0, 1, 2)]) is None
    assert "which blocks it" in check_order(
        prediction, [{"origin": 14, "seq": seq} for seq in (0, 2, 1, 3)])
    assert "not an uncommitted packet" in check_order(
        prediction, [{"origin": 14, "seq": seq} for seq in (0, 0)])
    assert "not an uncommitted packet" in check_order(prediction, [{"origin": 14, "seq": 70}])
    assert "never committed" in check_order(
        prediction, [{"origin": 14, "seq": seq} for seq in (0, 1, 2)])


def test_disjoint_masks_and_other_origins_are_free():
    events = [OPEN, packet(15, 1, pred=0, mask=0x00F0), packet(15, 0, mask=0x000F),
              packet(19, 0), commit(15, 1), commit(19, 0), commit(15, 0)]
    assert first_violation(events) is None


def test_commit_data_is_compared():
    events = [OPEN, packet(16, 0, mask=0x0003, opcode=2, beats=[5]),
              commit(16, 0, opcode=3)]
    assert "opcode 0x3" in first_violation(events)


def test_lost_commit_is_reported():
    events = [OPEN, packet(17, 0), packet(17, 1), commit(17, 1)]
    assert "never committed" in first_violation(events)


def test_entries_match_package():
    package = Path(__file__).resolve().parent.parent / "rtl" / "rob_pkg.sv"
    found = re.search(r"localparam int ENTRIES = (\d+);", package.read_text())
    assert found and int(found.group(1)) == ENTRIES


def test_bad_stimulus_is_refused():
    with pytest.raises(ValueError):
        predict([OPEN, packet(1, 0, mask=0)])
    with pytest.raises(ValueError):
        predict([OPEN, packet(1, 0, mask=0xFFFF, beats=[1])])
    with pytest.raises(ValueError):
        predict([{"event": "reboot"}])


def test_command_line(tmp_path, capsys):
    good = tmp_path / "good.json"
    good.write_text(json.dumps([OPEN, packet(18, 0), commit(18, 0)]))
    assert main([str(good), "--complete"]) == 0
    report = json.loads(capsys.readouterr().out)
    assert report["outcomes"][0]["result"] == "admitted"

    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps([OPEN, packet(18, 1, pred=0), commit(18, 1)]))
    assert main([str(bad)]) == 1
    assert "predecessor" in json.loads(capsys.readouterr().out)["violation"]

    broken = tmp_path / "broken.json"
    broken.write_text(json.dumps([{"event": "packet", "origin": 1}]))
    assert main([str(broken)]) == 2
