# Setup repair at global route keeps the margin that detailed routing takes
set ::env(SETUP_SLACK_MARGIN) $::env(ROUTE_SETUP_MARGIN)
