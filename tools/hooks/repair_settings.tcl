# Repairs leave the nets into and over the slices to the limits alone. laypnr
# also buffers them against crosstalk, which no limit asks for, and at a top
# that took thousands of buffers and overflowed the global route. The setting
# is kept in the database, and each stage sets it again all the same.
set_signoff_parts -noise_cures 0
