# pins of the case before y moved
released_pin {a} M5 1.988 9.8 2.012 10
released_pin {y} M5 2.988 9.8 3.012 10
