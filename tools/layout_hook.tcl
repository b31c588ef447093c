# Router settings for every layout stage

# Turn off laypnr's buffering against crosstalk. No limit of the project asks for it, and at a top it
# took thousands of buffers and overflowed the routing.
set_signoff_parts -noise_cures 0
