# ----------------------------------------------------------------------------
# stage_times.py : wall time and peak memory of each flow step from its log
# ----------------------------------------------------------------------------
# Usage: stage_times.py LOG_DIR [LOG_DIR ...]
#
# Reads every *.log in each folder, in the order that the logs were last
# written, and prints one row per log with the step's wall time and peak
# memory from OpenROAD-flow-scripts' closing line ("Elapsed time: ...
# Peak memory: ...KB."). A log without that line is printed as such and
# makes the exit status 1, so that a step that did not end is never read
# as a step of no time.

import os
import re
import sys

LINE = re.compile(r"Elapsed time: ([0-9:.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds(text):
    value = 0.0
    for part in text.split(":"):
        value = value * 60 + float(part)
    return value


def main(folders):
    if not folders:
        print("stage_times: usage: stage_times.py LOG_DIR [LOG_DIR ...]")
        return 1
    status = 0
    rows = []
    for folder in folders:
        if not os.path.isdir(folder):
            print(f"stage_times: {folder} is not a folder")
            return 1
        for name in os.listdir(folder):
            if not name.endswith(".log"):
                continue
            path = os.path.join(folder, name)
            with open(path, errors="replace") as file:
                found = LINE.findall(file.read())
            rows.append((os.path.getmtime(path), folder, name, found))
    if not rows:
        print("stage_times: no log found")
        return 1
    total = 0.0
    for _, folder, name, found in sorted(rows):
        if not found:
            print(f"{os.path.basename(folder.rstrip('/'))}/{name:40s}  no closing line")
            status = 1
            continue
        # a log that holds several steps' closing lines counts each
        wall = sum(seconds(elapsed) for elapsed, _ in found)
        peak = max(int(memory) for _, memory in found) / 1e6
        total += wall
        print(f"{os.path.basename(folder.rstrip('/'))}/{name:40s}  {wall / 60:7.1f} min  {peak:6.1f} GB")
    print(f"stage_times: {len(rows)} logs, {total / 60:.1f} min in steps with a closing line")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
