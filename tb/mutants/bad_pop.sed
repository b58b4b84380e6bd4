# field record popped while its plan is still to load, which field_pop shows
s/      field_pop   <= plan_load;/      field_pop   <= plan_load || field_valid;/
