#!/usr/bin/env bash
test=none
seed=none
for arg in "$@"; do
  case $arg in
    +test=*) test=${arg#+test=} ;;
    +seed=*) seed=${arg#+seed=} ;;
  esac
done
echo "run test=$test seed=$seed period 1.111 ns"

case $test in
  silent) exit 0 ;;
  crash) kill -SEGV $$ ;;
  *) echo "BENCH PASS" ;;
esac
