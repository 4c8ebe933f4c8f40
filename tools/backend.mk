# BACK-END STAGES
# Options of the router's own commands for the back-end stages of flow/backend.mk. The tree builder spends skew
# on timing unless -max_skew bounds it, and sign-off holds the registers at ports within 5% of the period of
# the mean clock arrival.
BACKEND_TREE_OPTIONS := -max_skew 40
