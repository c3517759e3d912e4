# laypnr's settings for the repair under the crosstalk bound

# Trade area for speed in these rounds
# At laypnr's default price the lane's repair took back every change on the doubled coupling
# (1 % of the period was worth 2.2 % of area there); the top already has this price.
set_opt_config -area_per_period 20
