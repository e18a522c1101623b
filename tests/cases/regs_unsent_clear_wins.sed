s/unsent <= (unsent \& ~unsent_clear) | unsent_set;/unsent <= (unsent | unsent_set) \& ~unsent_clear;/
