"""Test order: the top-level runs take minutes each, so they are handed out first."""


def pytest_collection_modifyitems(items):
    items.sort(key=lambda item: 0 if item.path.name.startswith('test_top') else 1)
