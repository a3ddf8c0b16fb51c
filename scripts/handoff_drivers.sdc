# The top's drivers on the block's inputs, as the block's own constraints assume them

# The clocks come from the top's tree, whose arrival at the block pins is the reference
# of the port budgets, so they take no driving cell here.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
