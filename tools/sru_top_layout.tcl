# The router's repairs also buffer nets into and over the partitions against
# crosstalk, which no limit of the specification asks for. At the top they
# took 15,000 buffers at global routing and overflowed it. The setting is
# kept in the database from the floorplan on.
set_signoff_parts -noise_cures 0
