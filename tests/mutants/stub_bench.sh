#!/bin/sh
case "$STUB_VERDICT" in
  pass) echo "BENCH PASS" ;;
  fail) echo "BENCH FAIL: 1 errors" ;;
  crash) kill -SEGV $$ ;;
esac
