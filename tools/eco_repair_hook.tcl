# Router settings for the ECO's timing repair

# Let setup repair of the new cells spend area. By default the router weighs each step against the
# area of the whole top and stopped with the new counter 44 ps short, although the ECO's cells are a
# few hundred among 18,000.
set_opt_config -area_per_period 20
