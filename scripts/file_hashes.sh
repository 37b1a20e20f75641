#!/usr/bin/env bash
# Hashes of the files a sign-off run reads
#   scripts/file_hashes.sh CONFIG OUTPUT
# One line per file: sha256, size in bytes, modification time (UTC) and path. Any file
# that is named but missing, or a glob that matches nothing, fails the script. Paths,
# CONFIG and OUTPUT among them, are taken from the project's root.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: scripts/file_hashes.sh CONFIG OUTPUT"
    exit 2
fi
config=$1
output=$2
rm -f "$output"

# files named by the configuration, its includes and design.json
listing=$(python3 - "$config" << 'EOF_PY'
import glob
import json
import os
import re
import sys
import tomllib

failures = []
named = []

def expand(path, variables):
    return re.sub(r"\$(\w+)|\$\{(\w+)\}",
                  lambda m: variables.get(m[1] or m[2], os.environ.get(m[1] or m[2], m[0])), path)

def add(path, source, variables):
    path = expand(path, variables)
    if any(mark in path for mark in "*?["):
        matches = sorted(glob.glob(path))
        if not matches:
            failures.append(f"{path} matches nothing ({source})")
        named.extend((match, source) for match in matches)
    else:
        named.append((path, source))

def as_list(value):
    return value if isinstance(value, list) else [value]

# includes add up, so walk them all
configs = [sys.argv[1]]
settings = {}
for path in configs:
    named.append((path, "configuration"))
    try:
        with open(path, "rb") as stream:
            table = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        failures.append(f"{path} unreadable ({error})")
        continue
    for include in as_list(table.get("include", [])):
        configs.append(include)
    for key, value in table.items():
        if isinstance(value, list) and key in settings:
            settings[key] = settings[key] + value
        elif isinstance(value, dict) and key in settings:
            settings[key] = {**settings[key], **value}
        else:
            settings[key] = value

variables = settings.get("vars", {})

for key, path in settings.get("files", {}).items():
    add(path, f"[files] {key}", variables)

for mode in settings.get("mode", []):
    for path in as_list(mode.get("sdc", [])):
        add(path, f"[[mode]] {mode.get('name')} sdc", variables)

for macro in settings.get("macro", []):
    for key in ("model", "netlist"):
        for path in as_list(macro.get(key, [])):
            add(path, f"[[macro]] {macro.get('name')} {key}", variables)

design_path = settings.get("design", "design.json")
named.append((design_path, "design"))
try:
    with open(design_path) as stream:
        design = json.load(stream)
except (OSError, ValueError) as error:
    failures.append(f"{design_path} unreadable ({error})")
    design = {}

for path in design.get("files") or []:
    add(path, "design files", variables)
for folder in design.get("inc") or []:
    add(os.path.join(folder, "*"), "design inc", variables)
flow = design.get("flow") or {}
if flow.get("config"):
    add(flow["config"], "design flow config", variables)
for path in flow.get("sdc") or []:
    add(path, "design flow sdc", variables)

seen = set()
for path, source in named:
    if path in seen:
        continue
    seen.add(path)
    if not os.path.isfile(path):
        failures.append(f"{path} missing ({source})")
    else:
        print(path)

for failure in failures:
    print(f"FAIL file_hashes: {failure}", file=sys.stderr)
sys.exit(1 if failures else 0)
EOF_PY
)
status=$?
if [ $status -ne 0 ]; then
    echo "FAIL file_hashes: $config names files that can't be hashed"
    exit 1
fi

mkdir -p "$(dirname "$output")"
{
    echo "# $config at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    while read -r path; do
        hash=$(sha256sum "$path" | cut -d' ' -f1)
        size=$(stat --format=%s "$path")
        time=$(date -u -r "$path" +%Y-%m-%dT%H:%M:%S.%NZ)
        if [ -z "$hash" ] || [ -z "$size" ]; then
            echo "FAIL file_hashes: $path could not be read" >&2
            rm -f "$output"
            exit 1
        fi
        echo "$hash $size $time $path"
    done <<< "$listing"
} > "$output" || { echo "FAIL file_hashes: could not hash every file into $output"; exit 1; }

count=$(grep -vc '^#' "$output")
echo "PASS file_hashes: $count files in $output"
