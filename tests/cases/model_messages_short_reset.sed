# model: sru_messages
# expect: accepted flit lost
s/^  QUIET_SLOTS : .*;/  QUIET_SLOTS : 0;/
s/^  RESETS : .*;/  RESETS : 1;/
s/^  WRITES : .*;/  WRITES : 0;/
/^liveness/,$d
