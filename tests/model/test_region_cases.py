import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_region_cases  # noqa: E402
import unwrap_model as model  # noqa: E402

REGION_CASES = gen_region_cases.BUILT / "region_cases"


def test_region_cases_are_generated():
    cases = gen_region_cases.all_cases()
    for folder, case in cases:
        assert model.read_beats(REGION_CASES / folder / "in.txt") == case.beats
        assert model.read_beats(REGION_CASES / folder / "out.txt") == case.outputs
    written = sorted(str(path.parent.relative_to(REGION_CASES)) for path in REGION_CASES.glob("**/out.txt"))
    assert written == sorted(folder for folder, _ in cases)


def test_ten_regions_wrap():
    beats = model.read_beats(REGION_CASES / "ten_regions" / "out.txt")
    assert [data >> 61 for last, data in beats if last] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]


def test_numbering_rejects_a_status_word_without_the_field(monkeypatch):
    status_word = model.status_word
    monkeypatch.setattr(model, "status_word", lambda solution, flags, number=0: status_word(solution, flags))
    with pytest.raises(SystemExit, match="region numbers"):
        gen_region_cases.case_two_regions(202, "")
