"""scripts/source_dates.py in a scratch repository: a file keeps the date at which its content
was first seen, and a file whose content changed is dated after the stages built before."""
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "source_dates.py"


def git(repo, *args):
    subprocess.run(["git", "-c", "user.name=t", "-c", "user.email=t@t", *args], cwd=repo,
                   check=True, capture_output=True)


def date(repo, build):
    result = subprocess.run([sys.executable, str(SCRIPT), str(build)], cwd=repo,
                            check=True, capture_output=True, text=True)
    return result.stdout


def make_repo(path):
    path.mkdir()
    git(path, "init", "-q")
    (path / "a.v").write_text("module a; endmodule\n")
    (path / "b.tcl").write_text("puts b\n")
    git(path, "add", ".")
    git(path, "commit", "-q", "-m", "one")
    return path


def test_new_checkout_keeps_first_seen_dates(tmp_path):
    first = make_repo(tmp_path / "first")
    build = tmp_path / "build"
    output = date(first, build)
    assert "2 with content new" in output
    seen_a = os.stat(first / "a.v").st_mtime
    # a stage built from these files, after they were dated
    time.sleep(0.05)
    stage = build / "1_synth.v"
    stage.write_text("netlist\n")

    # a new checkout of the same content: every file is dated newer than the stage by git
    second = tmp_path / "second"
    subprocess.run(["git", "clone", "-q", str(first), str(second)], check=True)
    os.utime(second / "a.v", None)
    assert os.stat(second / "a.v").st_mtime > stage.stat().st_mtime
    output = date(second, build)
    assert "0 with content new" in output
    assert os.stat(second / "a.v").st_mtime == seen_a
    assert os.stat(second / "a.v").st_mtime < stage.stat().st_mtime


def test_changed_content_is_dated_after_the_stage(tmp_path):
    repo = make_repo(tmp_path / "repo")
    build = tmp_path / "build"
    date(repo, build)
    time.sleep(0.05)
    stage = build / "1_synth.v"
    stage.write_text("netlist\n")
    time.sleep(0.05)
    (repo / "a.v").write_text("module a; wire w; endmodule\n")
    output = date(repo, build)
    assert "1 with content new" in output and "a.v" in output
    assert os.stat(repo / "a.v").st_mtime > stage.stat().st_mtime
    # a later run before the stage is redone keeps the new date, so the stage is still redone
    os.utime(repo / "a.v", (0, 0))
    output = date(repo, build)
    assert "0 with content new" in output
    assert os.stat(repo / "a.v").st_mtime > stage.stat().st_mtime
    # unchanged b.tcl kept its first date
    assert os.stat(repo / "b.tcl").st_mtime < stage.stat().st_mtime


def test_content_back_to_an_older_version_is_new(tmp_path):
    repo = make_repo(tmp_path / "repo")
    build = tmp_path / "build"
    date(repo, build)
    (repo / "a.v").write_text("module a; wire w; endmodule\n")
    date(repo, build)
    time.sleep(0.05)
    stage = build / "1_synth.v"
    stage.write_text("netlist\n")
    time.sleep(0.05)
    (repo / "a.v").write_text("module a; endmodule\n")
    output = date(repo, build)
    assert "1 with content new" in output
    assert os.stat(repo / "a.v").st_mtime > stage.stat().st_mtime
