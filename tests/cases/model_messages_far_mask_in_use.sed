# model: sru_messages
# expect: liveness property "link returns to the full mask" violated
s/^  FAR_OWN_FIELD : 1;/  FAR_OWN_FIELD : 0;/
s/^  RESETS : .*;/  RESETS : 0;/
s/^  WRITES : .*;/  WRITES : 2;/
s/^  FABRIC : .*;/  FABRIC : 0;/
