# model: sru_messages
# expect: accepted flit lost
s/^  ALIGNED_FLAG : 1;/  ALIGNED_FLAG : 0;/
s/^  RESETS : .*;/  RESETS : 1;/
s/^  WRITES : .*;/  WRITES : 0;/
/^liveness/,$d
