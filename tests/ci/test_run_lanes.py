# Tests of the CI lane runner

import subprocess
import sys
import time
from pathlib import Path

RUNNER = Path(__file__).resolve().parents[2] / "scripts" / "run_lanes.py"


def run(tmp_path, *lanes):
    return subprocess.run([sys.executable, str(RUNNER), "--logs", str(tmp_path / "logs"), *lanes],
                          capture_output=True, text=True, timeout=120)


def test_all_lanes_pass(tmp_path):
    result = run(tmp_path, "one=echo first", "two=echo second")
    assert result.returncode == 0, result.stdout
    assert "lane one passed" in result.stdout
    assert "lane two passed" in result.stdout
    assert (tmp_path / "logs" / "two.log").read_text() == "second\n"


def test_failed_lane_fails_and_stops_the_others(tmp_path):
    began = time.monotonic()
    result = run(tmp_path, "bad=echo broken; exit 3", "slow=sleep 60")
    assert result.returncode == 1
    assert "lane bad FAILED with exit 3" in result.stdout
    assert "lane slow stopped, since lane bad failed" in result.stdout
    assert "broken" in result.stdout
    assert time.monotonic() - began < 30


def test_lane_without_command_is_refused(tmp_path):
    result = run(tmp_path, "empty=")
    assert result.returncode != 0


def test_repeated_lane_names_are_refused(tmp_path):
    result = run(tmp_path, "one=true", "one=true")
    assert result.returncode != 0
