"""Test order: the top-level runs take minutes each, so they are handed out first."""


def pytest_collection_modifyitems(items):
    items.sort(key=lambda item: 0 if item.path.name.startswith('test_top') else 1)


def pytest_configure(config):
    config.addinivalue_line('markers', 'long: a top-level run of more than about a quarter of an hour, '
                                       'left out of CI and run by make top-long')
