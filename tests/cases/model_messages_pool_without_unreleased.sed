# model: sru_messages
# expect: credits never exceed the pool
s/^  UNRELEASED_IN_POOL : 1;/  UNRELEASED_IN_POOL : 0;/
s/^  RESETS : .*;/  RESETS : 0;/
s/^  WRITES : .*;/  WRITES : 0;/
/^liveness/,$d
