#!/bin/sh
# a run of an extra bench, which has no +test=, fails when it names STUB_FAIL_RUN
case " $* " in
  *" +test="*) ;;
  *" $STUB_FAIL_RUN "*) [ -n "$STUB_FAIL_RUN" ] && { echo "BENCH FAIL: 1 errors"; exit 0; } ;;
esac
case "$STUB_VERDICT" in
  pass) echo "BENCH PASS" ;;
  fail) echo "BENCH FAIL: 1 errors" ;;
  crash) kill -SEGV $$ ;;
esac
