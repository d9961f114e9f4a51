# laypnr settings for every layout stage, sourced after the constraints

# Normal effort keeps the slice's flow to placement within a few minutes.
set_effort normal
