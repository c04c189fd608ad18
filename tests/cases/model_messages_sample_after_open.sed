# model: sru_messages
# expect: row striped under a mask other than the one in use
s/^  SAMPLE_SLOT : .*;/  SAMPLE_SLOT : 2;/
s/^  RESETS : .*;/  RESETS : 0;/
s/^  WRITES : .*;/  WRITES : 1;/
/^liveness/,$d
