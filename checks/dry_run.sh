#!/usr/bin/env bash
# make -n on each target in a copy of the project, with stand-ins first on PATH for the commands that build or sign
# off: checks/dry_run.sh WORK MAKEFILE "COMMANDS" TARGET...
# A target passes when make -n exits 0, no stand-in was started and the copy's build folder is unchanged.
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "dry_run: FAIL (usage: checks/dry_run.sh WORK MAKEFILE \"COMMANDS\" TARGET...)"
  exit 1
fi
work=$1
makefile=$2
read -r -a commands <<< "$3"
shift 3
targets=("$@")

fail_now() {
  echo "dry_run $makefile: FAIL ($1)"
  exit 1
}

# The copy: every file that git tracks or would track, and an empty build folder

rm -rf "$work"
mkdir -p "$work/project/build" "$work/stand_ins" "$work/logs" || fail_now "cannot make $work"
git ls-files -z --cached --others --exclude-standard > "$work/files" 2> "$work/logs/git.log" ||
  fail_now "no file list from git ($(head -1 "$work/logs/git.log"))"
tar --null -T "$work/files" -cf - 2> "$work/logs/tar.log" | tar -xf - -C "$work/project" ||
  fail_now "cannot copy the project ($(head -1 "$work/logs/tar.log"))"
project=$(cd "$work/project" && pwd)
[ -f "$project/$makefile" ] || fail_now "no $makefile in the copy"

# A stand-in notes its call and fails, so that nothing after it goes ahead either

calls=$(cd "$work" && pwd)/calls.log
: > "$calls"
for command in "${commands[@]}"; do
  printf '#!/bin/sh\necho "%s $*" >> "%s"\nexit 1\n' "$command" "$calls" > "$work/stand_ins/$command"
  chmod +x "$work/stand_ins/$command"
done
stand_ins=$(cd "$work/stand_ins" && pwd)

build_state() {
  (cd "$project/build" && find . -mindepth 1 -printf '%p %y %s %T@\n' | sort) > "$1"
}

echo "dry_run $makefile: make -n on ${#targets[@]} targets in a copy of the project, with stand-ins for ${commands[*]}"
printf '  %-14s %5s %7s  %-24s %-12s\n' target exit lines started build/
failed=0
for target in "${targets[@]}"; do
  build_state "$work/before"
  called_before=$(wc -l < "$calls")
  status=0
  (cd "$project" && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u MAKELEVEL PATH="$stand_ins:$PATH" \
    make -n --no-print-directory -f "$makefile" "$target") \
    > "$work/logs/$target.log" 2>&1 < /dev/null || status=$?
  build_state "$work/after"
  started=$(tail -n +$((called_before + 1)) "$calls" | awk '{ print $1 }' | sort | uniq -c |
    awk '{ printf "%s%s (%d)", (NR > 1 ? ", " : ""), $2, $1 }')
  changed=$(diff "$work/before" "$work/after" | grep -c '^[<>]')
  verdict=ok
  if [ $status -ne 0 ] || [ -n "$started" ] || [ "$changed" -ne 0 ]; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '  %-14s %5d %7d  %-24s %-12s %s\n' "$target" $status "$(wc -l < "$work/logs/$target.log")" \
    "${started:-none}" "$([ "$changed" -eq 0 ] && echo unchanged || echo "$changed changed")" $verdict
  if [ $status -ne 0 ]; then tail -3 "$work/logs/$target.log" | cut -c1-160 | sed "s/^/    /"; fi
  if [ "$changed" -ne 0 ]; then
    diff "$work/before" "$work/after" | grep '^[<>]' | head -5 | sed 's/^/    /'
  fi
done

if [ $failed -ne 0 ]; then
  echo "dry_run $makefile: FAIL ($failed of ${#targets[@]} targets ran something or did not finish)"
  exit 1
fi
echo "dry_run $makefile: PASS (${#targets[@]} targets printed, nothing started, build/ unchanged)"
