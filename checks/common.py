import os
import shlex
import signal
import subprocess
import sys

# A judged failure exits 1 and a check that could not run exits 2. The bad-input cases demand 1.
FAILED = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    """A file, a tool or a report section is missing, or a line can't be read."""


def verdict(check, passed, text):
    print(f"{check}: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else FAILED)


def cannot_run(check, error):
    print(f"{check}: FAIL could not run: {error}")
    sys.exit(CANNOT_RUN)


def need_file(path, what="file"):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no {what} {path}")
    if os.path.getsize(path) == 0:
        raise CannotRun(f"{what} {path} is empty")
    return path


def run(command, arguments, log, timeout, environment=None):
    """Run a tool with its output in a log. A time-out or a crash raises CannotRun; other exit codes are returned."""
    words = shlex.split(command) + [str(argument) for argument in arguments]
    merged = dict(os.environ, **(environment or {}))
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(words, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                       env=merged, start_new_session=True)
        except OSError as error:
            raise CannotRun(f"{words[0]} did not start: {error}") from None
        # A tool may start child processes, so the whole process group is killed on a time-out.
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{words[0]} ran past {timeout} s (log {log})") from None
    if code < 0:
        raise CannotRun(f"{words[0]} ended on signal {-code} (log {log})")
    return code


def log_tail(log, lines=5):
    try:
        return "".join(open(log, errors="replace").readlines()[-lines:])
    except OSError:
        return ""
