"""Checks of the documents under doc/: clean parse, resolved references, and the
figures they share with the pixel model and the package."""
import io
import math
import re
import sys
from pathlib import Path

import docutils.core
import docutils.nodes as nodes
import pytest

ROOT = Path(__file__).resolve().parents[1]
DOC = ROOT / 'doc'
BUILD = ROOT / 'build' / 'docs'
CASES = ROOT / 'tests' / 'cases' / 'docs'
PACKAGE = ROOT / 'rtl' / 'common' / 'itof_pkg.sv'

sys.path.insert(0, str(ROOT / 'model'))
from itof import pixel  # noqa: E402

OWN = ['index.rst', 'specification.rst', 'interface.rst', 'design_review.rst',
       'clocks_resets.rst', 'host_guide.rst', 'floorplan.rst']


# Parsing

def parse(text, source):
    """Returns (problems, doctree). Any message at warning level or above is a problem."""
    stream = io.StringIO()
    settings = dict(report_level=2, halt_level=5, warning_stream=stream,
                    input_encoding='utf-8', raw_enabled=False)
    try:
        tree = docutils.core.publish_doctree(text, source_path=str(source),
                                             settings_overrides=settings)
    except Exception as error:
        return [f'{source}: docutils failed: {error}'], None
    problems = [f'{source}:{message.get("line", "?")}: {message.astext()}'
                for message in tree.findall(nodes.system_message) if message['level'] >= 2]
    if stream.getvalue().strip() and not problems:
        problems.append(f'{source}: {stream.getvalue().strip()}')
    return problems, tree


def render(path):
    """HTML into build/docs. Returns the problems the writer reported."""
    BUILD.mkdir(parents=True, exist_ok=True)
    stream = io.StringIO()
    settings = dict(report_level=2, halt_level=5, warning_stream=stream,
                    input_encoding='utf-8', output_encoding='utf-8', embed_stylesheet=False)
    docutils.core.publish_file(source_path=str(path),
                               destination_path=str(BUILD / (path.stem + '.html')),
                               writer_name='html', settings_overrides=settings)
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def load(name):
    path = DOC / name
    if not path.exists():
        pytest.fail(f'{path} is missing')
    problems, tree = parse(path.read_text(encoding='utf-8'), path)
    if tree is None:
        pytest.fail('\n'.join(problems))
    return path.read_text(encoding='utf-8'), tree


# Tables and titles

def section_title(node):
    while node is not None and not isinstance(node, nodes.section):
        node = node.parent
    if node is None:
        return None
    return node.next_node(nodes.title).astext()


def table_rows(tree, title=None, section=None):
    """Rows (lists of cell texts) of the first table with that title or in that section."""
    for table in tree.findall(nodes.table):
        titles = [child.astext() for child in table.children if isinstance(child, nodes.title)]
        if title is not None and title not in titles:
            continue
        if section is not None and section_title(table) != section:
            continue
        return [[' '.join(entry.astext().split()) for entry in row.findall(nodes.entry)]
                for row in table.findall(nodes.row)]
    return None


def titles(tree):
    found = {tree.get('title', '')}
    for title in tree.findall(nodes.title):
        found.add(' '.join(title.astext().split()))
    return found


def number(text):
    return float(text.replace(',', ''))


# Checks that the documents agree with the code and with themselves

def check_references(trees):
    """Every emphasised name in our documents is a document or section title."""
    known = set()
    for tree in trees.values():
        known |= titles(tree)
    errors = []
    for name in OWN:
        for emphasis in trees[name].findall(nodes.emphasis):
            text = ' '.join(emphasis.astext().split())
            if text not in known:
                errors.append(f'{name}: "{text}" is no document or section title')
    return errors


def package_resets(package_text):
    resets = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]+\]\s+(\w+)_RESET\s*=\s*([^;]+);",
                                  package_text):
        value = value.strip()
        if "'h" in value:
            resets[name] = int(value.split("'h")[1], 16)
        elif "'d" in value:
            resets[name] = int(value.split("'d")[1])
        else:
            resets[name] = int(value, 0)
    return resets


def check_register_resets(interface_tree, package_text):
    rows = table_rows(interface_tree, title="Head registers, offset from the head's block")
    if rows is None:
        return ['interface: no head register table']
    if 'Reset' not in rows[0]:
        return ['interface: the head register table has no Reset column']
    column = rows[0].index('Reset')
    documented = {row[1]: row[column] for row in rows[1:] if len(row) > column}
    package = package_resets(package_text)
    model = {key.upper(): value for key, value in pixel.DEFAULTS.items()}
    errors = []
    for name in ('GAIN_A', 'GAIN_B', 'MATCH_TH', 'AMP_MIN', 'BLEND_GAIN', 'CRT_TOL'):
        if name not in documented:
            errors.append(f'interface: {name} is not in the head register table')
            continue
        value = int(documented[name], 0)
        if package.get(name) != value:
            errors.append(f'{name}: interface {value}, package {package.get(name)}')
        if model.get(name) != value:
            errors.append(f'{name}: interface {value}, model {model.get(name)}')
    return errors


REGISTER_TABLES = ('Global registers', "Head registers, offset from the head's block",
                   'Control unit registers')


def register_widths(interface_tree):
    """Width of every register of the map by name, or None when a table cannot be read."""
    widths = {}
    for title in REGISTER_TABLES:
        rows = table_rows(interface_tree, title=title)
        if rows is None or 'Name' not in rows[0] or 'Width' not in rows[0]:
            return None
        name, width = rows[0].index('Name'), rows[0].index('Width')
        for row in rows[1:]:
            names, bits = row[name].split(', '), row[width].split(', ')
            if len(names) != len(bits) or not all(part.isdigit() for part in bits):
                return None
            widths.update(zip(names, (int(part) for part in bits)))
    return widths


def section_named(tree, title):
    for section in tree.findall(nodes.section):
        if section.next_node(nodes.title).astext() == title:
            return section
    return None


REGISTER_NAME = re.compile(r'[A-Z][A-Z0-9_]*\*?')
BITS = re.compile(r'\b[Bb]its? (\d+(?::\d+)?(?:(?:, | and | to )\d+(?::\d+)?)*)')
WORD = re.compile(r'\b[A-Z][A-Z0-9_]+\b')


def check_sequence_names(interface_tree):
    """Every register named in the host sequences is in the register map, and every bit
    named after it lies inside the register's width."""
    widths = register_widths(interface_tree)
    section = section_named(interface_tree, 'Host sequences')
    if widths is None:
        return ['interface: a register table cannot be read']
    if section is None:
        return ['interface: no section "Host sequences"']
    errors = []
    literals = [literal.astext() for literal in section.findall(nodes.literal)]
    for name in literals:
        if not REGISTER_NAME.fullmatch(name):
            continue
        if name.endswith('*'):
            if not any(known.startswith(name[:-1]) for known in widths):
                errors.append(f'Host sequences: {name} matches no register')
        elif name not in widths:
            errors.append(f'Host sequences: {name} is not in the register map')
    if not any(REGISTER_NAME.fullmatch(name) for name in literals):
        errors.append('Host sequences: names no register')
    # a bit belongs to the register named last before it in the same paragraph
    for paragraph in section.findall(nodes.paragraph):
        text = ' '.join(paragraph.astext().split())
        for found in BITS.finditer(text):
            names = [word for word in WORD.findall(text[:found.start()]) if word in widths]
            if not names:
                continue
            name = names[-1]
            for part in re.split(r', | and | to |:', found.group(1)):
                if int(part) >= widths[name]:
                    errors.append(f'Host sequences: {name} bit {part} is outside its '
                                  f'{widths[name]} bits')
    return errors


def bit_span(text):
    high, _, low = text.partition(':')
    return int(high), int(low or high)


def ones_span(word):
    low = (word & -word).bit_length() - 1
    return word.bit_length() - 1, low


def check_word_layouts(interface_tree):
    errors = []

    model = table_rows(interface_tree, section='Model word')
    mode = table_rows(interface_tree, title='Mode')
    result = table_rows(interface_tree, section='Result word')
    if model is None or mode is None or result is None:
        return ['interface: model, mode or result table missing']

    empty = dict(modes=[0, 0, 0, 0], lg_depth=0, lg_amp=0, fill=0, lg_valid=0)
    fields = [('mode 0', lambda s: s['modes'].__setitem__(0, (1 << pixel.MODE_BITS) - 1)),
              ('mode 1', lambda s: s['modes'].__setitem__(1, (1 << pixel.MODE_BITS) - 1)),
              ('mode 2', lambda s: s['modes'].__setitem__(2, (1 << pixel.MODE_BITS) - 1)),
              ('mode 3', lambda s: s['modes'].__setitem__(3, (1 << pixel.MODE_BITS) - 1)),
              ('last good depth', lambda s: s.__setitem__('lg_depth', 0x3FFF)),
              ('last good amplitude', lambda s: s.__setitem__('lg_amp', 0x3FF)),
              ('fill', lambda s: s.__setitem__('fill', 7)),
              ('last good valid', lambda s: s.__setitem__('lg_valid', 1))]
    for prefix, setter in fields:
        row = next((r for r in model[1:] if r[1].startswith(prefix)), None)
        if row is None:
            errors.append(f'model word: no field "{prefix}"')
            continue
        state = dict(empty, modes=list(empty['modes']))
        setter(state)
        if bit_span(row[0]) != ones_span(pixel.model_pack(state)):
            errors.append(f'model word: {prefix} documented at {row[0]}, '
                          f'model packs {ones_span(pixel.model_pack(state))}')

    mode_fields = [('tap sum', (127, 0, 0, 0)), ('amplitude', (0, 63, 0, 0)),
                   ('100 MHz phase', (0, 0, 63, 0)), ('80 MHz phase', (0, 0, 0, 63))]
    for prefix, values in mode_fields:
        row = next((r for r in mode[1:] if r[1].startswith(prefix)), None)
        if row is None or bit_span(row[0]) != ones_span(pixel.mode_pack(*values)):
            errors.append(f'mode: {prefix} does not match the model')

    s1 = dict(depth_full=0xFFFF, amp_full=0xFFF, depth_corr=0, amp_corr=0, invalid=1,
              rebuilding=1, modes=[0, 0, 0, 0], fill=0, lg_depth=0, lg_amp=0, lg_valid=0,
              near_verified=1, near_depth=0, near_phase=0, steps=0)
    probes = {'depth': dict(s1, amp_full=0, invalid=0, rebuilding=0),
              'amplitude': dict(s1, depth_full=0, invalid=0, rebuilding=0),
              'model rebuilding': dict(s1, depth_full=0, amp_full=0, invalid=0),
              'invalid': dict(s1, depth_full=0, amp_full=0, rebuilding=0)}
    for prefix, state in probes.items():
        row = next((r for r in result[1:] if r[1].startswith(prefix)), None)
        word, _ = pixel.stage2(state, 0)
        if row is None or bit_span(row[0]) != ones_span(word):
            errors.append(f'result: {prefix} does not match the model')
    motion_row = next((r for r in result[1:] if r[1] == 'motion'), None)
    word, _ = pixel.stage2(dict(s1, depth_full=0, amp_full=0, invalid=0, rebuilding=0), 1)
    if motion_row is None or bit_span(motion_row[0]) != (0, 0) or word & 1 != 1:
        errors.append('result: motion does not match the model')
    return errors


def check_budget_totals(spec_tree):
    errors = []

    def total(rows, column):
        values = []
        for row in rows[1:-1]:
            cell = row[column].strip()
            values.append(sum(int(part) for part in cell.split('+')) if cell else 0)
        return sum(values), int(rows[-1][column].replace(',', '') or 0)

    model = table_rows(spec_tree, title='Model word budget')
    delay = table_rows(spec_tree, title='Delay line word')
    ebr = table_rows(spec_tree, title='EBRs of one head, derived')
    mode = table_rows(spec_tree, title='Mode fields')
    if None in (model, delay, ebr, mode):
        return ['specification: a budget table is missing']

    for label, rows, column in (('model word', model, 1), ('delay line', delay, 1),
                                ('EBRs of one head', ebr, 2)):
        computed, stated = total(rows, column)
        if computed != stated:
            errors.append(f'{label}: rows add to {computed}, total says {stated}')
    if total(model, 1)[1] != pixel.MODEL_BITS:
        errors.append(f'model word total is not {pixel.MODEL_BITS} bits')
    if sum(int(row[1]) for row in mode[1:]) != pixel.MODE_BITS:
        errors.append(f'mode fields do not add to {pixel.MODE_BITS} bits')
    return errors


def check_schedule(spec_text, package_text):
    errors = []
    slot = re.search(r'SLOT_CLOCKS\s*=\s*(\d+)', package_text)
    delay = re.search(r'DELAY_PIXELS\s*=\s*2\s*\*\s*WIDTH\s*\+\s*2', package_text)
    width = re.search(r'localparam int WIDTH\s*=\s*(\d+)', package_text)
    if not (slot and delay and width):
        return ['package: SLOT_CLOCKS, DELAY_PIXELS or WIDTH not found']
    pixels = 2 * int(width.group(1)) + 2
    if f'2 x {width.group(1)} + 2 = {pixels}' not in spec_text:
        errors.append(f'specification: the delay line derivation does not give {pixels}')
    if f'one pixel every {slot.group(1)} clocks' not in spec_text:
        errors.append(f'specification: the schedule is not {slot.group(1)} clocks a pixel')
    return errors


def check_wrap_table(spec_tree):
    rows = table_rows(spec_tree, title='Wrap counts')
    if rows is None:
        return ['specification: no wrap count table']
    documented = {row[0]: [int(value) for value in row[1:]] for row in rows[1:]}
    errors = []
    if documented.get('n1') != pixel.CRT_N1:
        errors.append(f'wrap counts n1 {documented.get("n1")} against {pixel.CRT_N1}')
    if documented.get('n2') != pixel.CRT_N2:
        errors.append(f'wrap counts n2 {documented.get("n2")} against {pixel.CRT_N2}')
    return errors


def check_cycle_table(spec_tree, solve_text):
    """The CORDIC offsets and the latency in the specification are those of phasor_solve."""
    rows = table_rows(spec_tree, title='Cycle table of the solve unit')
    if rows is None:
        return ['specification: no cycle table of the solve unit']
    issues = sorted(int(value) for value in re.findall(r'ISSUE_\w+\s*=\s*(\d+);', solve_text))
    latency = re.search(r'LATENCY\s*=\s*(\d+);', solve_text)
    if not issues or not latency:
        return ['phasor_solve: issue offsets or latency not found']
    documented = sorted(int(row[0]) for row in rows[1:] if row[3] == 'CORDIC')
    errors = []
    if documented != issues:
        errors.append(f'CORDIC offsets: specification {documented}, phasor_solve {issues}')
    if len({offset % 20 for offset in documented}) != len(documented):
        errors.append('two CORDIC offsets share a slot position')
    if rows[-1][0] != latency.group(1):
        errors.append(f'latency: specification {rows[-1][0]}, phasor_solve {latency.group(1)}')
    return errors


def ideal_pixel(distances, amplitude=400, offset=1000):
    """Taps of eight subframes for a target at distances[k] metres in subframe k."""
    tap_a, tap_b = [], []
    for k, distance in enumerate(distances):
        ambiguity = 1.5 if k < 4 else 1.875
        phase = 2 * math.pi * distance / ambiguity - (k % 4) * math.pi / 2
        tap_a.append(round(offset + amplitude * math.cos(phase) / 2))
        tap_b.append(round(offset - amplitude * math.cos(phase) / 2))
    return tap_a, tap_b


def blend_example(box, first):
    cfg = dict(pixel.DEFAULTS)
    wall = pixel.stage1(*ideal_pixel([3.0] * 8), 0, cfg, model_clear=True)
    model = pixel.model_pack(dict(modes=[wall['debug']['x']] * 4, lg_depth=wall['depth_full'] >> 2,
                                  lg_amp=min(wall['amp_full'] >> 2, 1023), fill=4, lg_valid=1))
    s1 = pixel.stage1(*ideal_pixel([3.0] * first + [box] * (8 - first)), model, cfg)
    _, _, residual = pixel.crt(s1['debug']['t1n'], s1['debug']['tn'])
    return s1['depth_full'] / 8, residual, s1['depth_corr'] / 8


def check_blend_examples(spec_tree):
    rows = table_rows(spec_tree, title='Corrected output of a moving pixel')
    if rows is None or len(rows) != 4:
        return ['specification: the blend example table is missing or has the wrong size']
    errors = []
    for row in rows[1:]:
        found = re.match(r'box at ([\d.]+) m from subframe (\d) on', row[0])
        if not found:
            errors.append(f'blend example: cannot read "{row[0]}"')
            continue
        full, residual, corrected = blend_example(float(found.group(1)), int(found.group(2)))
        documented = (number(row[1]), number(row[2]), number(row[3]))
        if (abs(documented[0] - full) > 1e-6 or documented[1] != residual
                or abs(documented[2] - corrected) > 1e-6):
            errors.append(f'blend example "{row[0]}": documented {documented}, '
                          f'model {(full, residual, corrected)}')
    return errors


def check_gap_timeout(interface_text):
    head = ROOT / 'model' / 'itof' / 'head.py'
    if not head.exists():
        return ['model/itof/head.py is missing, so the gap timeout cannot be compared']
    found = re.search(r'GAP_TIMEOUT_NS\s*=\s*([\d_]+)', head.read_text())
    documented = re.search(r'no accepted packet for ([\d.]+) ms \(``GAP_TIMEOUT``\)', interface_text)
    if not found or not documented:
        return ['gap timeout not found in the model or the interface']
    model_ms = int(found.group(1).replace('_', '')) / 1e6
    if abs(model_ms - float(documented.group(1))) > 1e-9:
        return [f'gap timeout: interface {documented.group(1)} ms, model {model_ms} ms']
    return []


IMAGE = re.compile(r'^\.\. (?:image|figure):: *(\S+) *$', re.M)


def check_wording(texts):
    """Documents are cited by title, never by file name, and no path leaves the repository.
    An image may climb out of doc/, but only to a file of the repository."""
    errors = []
    for name, text in texts.items():
        for target in IMAGE.findall(text):
            path = (DOC / target).resolve()
            if not path.is_relative_to(ROOT) or not path.is_file():
                errors.append(f'{name}: image {target} is no file of the repository')
        prose = IMAGE.sub('', text)
        for pattern in (r'(?<![\w.])/(?:work|tmp|root)/', r'\.txt\b', r'\.\./'):
            if re.search(pattern, prose):
                errors.append(f'{name}: mentions "{pattern}"')
    return errors


def review_tables(tree):
    """Every table of the review as (row name, test cell) pairs, the cell as a list of
    ('text' or 'literal', text) pieces. A table without the test column is an error."""
    rows, errors = [], []
    for table in tree.findall(nodes.table):
        header = [' '.join(entry.astext().split()) for entry in table.findall(nodes.entry)
                  if isinstance(entry.parent.parent, nodes.thead)]
        if not header or header[0] != 'Row' or header[-1] != 'Test or run':
            errors.append(f'a review table without a Row and a Test or run column: {header}')
            continue
        for row in table.findall(nodes.row):
            if isinstance(row.parent, nodes.thead):
                continue
            entries = list(row.findall(nodes.entry))
            pieces = []
            for text in entries[-1].findall(nodes.Text):
                kind = 'literal' if isinstance(text.parent, nodes.literal) else 'text'
                pieces.append((kind, ' '.join(text.astext().split())))
            rows.append((' '.join(entries[0].astext().split()), pieces))
    if not rows and not errors:
        errors.append('no review table found')
    return rows, errors


def make_targets(root):
    targets = set()
    for path in [root / 'Makefile'] + sorted((root / 'mk').glob('*.mk')):
        for line in path.read_text().splitlines():
            found = re.match(r'([\w.-]+(?:[ \t]+[\w.-]+)*)[ \t]*:(?!=)', line)
            if found:
                targets.update(found.group(1).split())
    return targets


class ReviewIndex:
    """What the test column may name: test functions, files, make targets and names."""

    def __init__(self, root):
        self.root = root
        self.functions = set()
        self.texts = {}
        for path in sorted((root / 'tests').rglob('*')) + sorted((root / 'runs').rglob('*')):
            if path.is_file() and path.suffix in ('.py', '.md', '.json', '.csv', '.lpf', '.sv', '.v'):
                text = path.read_text(errors='replace')
                self.texts[path] = text
                if path.suffix == '.py':
                    self.functions.update(re.findall(r'^\s*def (test_\w+)', text, re.M))
        self.stems = {path.stem for path in (root / 'tests').rglob('*') if path.is_file()}
        self.targets = make_targets(root)

    def has_name(self, name, within=None):
        """A scenario, case or variant: a word of the file named before it, or of any test
        or run file, or the name of a test input."""
        pattern = re.compile(rf'\b{re.escape(name)}\b')
        if within and within.is_dir():
            texts = [text for path, text in self.texts.items() if within in path.parents]
        else:
            texts = [self.texts.get(within, '')] if within else self.texts.values()
        return name in self.stems or any(pattern.search(text) for text in texts)

    def path(self, reference):
        """(exists, counts as a test or run) of a path, with an optional ::name."""
        path, _, name = reference.partition('::')
        target = self.root / path.rstrip('/')
        if not target.exists():
            return False, False
        if name and not re.search(rf'^\s*def {re.escape(name)}\b', target.read_text(), re.M):
            return False, False
        covers = (path.startswith('runs/') or re.fullmatch(r'tests/test_\w+\.py', path) is not None)
        return True, covers


PATH = re.compile(r'(?:tests|tb|runs|flow|model|scripts|sim|rtl|doc|constraints|mk)/\S*')
BARE_PATH = re.compile(r'(?<![\w/])((?:runs|tests|tb)/[\w./-]*[\w/])')
NAME_LIST = re.compile(r'\b(scenarios?|cases?|variants?)\s*$')


def check_review_tests(tree, index):
    """Every row's test column names a test, a test file, a make target or a runs/ path,
    each of which exists, or starts with "None:" and a reason."""
    rows, errors = review_tables(tree)
    for row, pieces in rows:
        text = ' '.join(piece for _, piece in pieces).strip()
        covered = False
        if not text:
            errors.append(f'row {row}: the test column is empty')
            continue
        none = re.match(r'None:\s*(.*)', text)
        if none:
            covered = len(none.group(1).split()) >= 4
            if not covered:
                errors.append(f'row {row}: "None:" without a reason')
        in_list = False
        named_file = None
        for position, (kind, piece) in enumerate(pieces):
            if kind == 'text':
                for reference in BARE_PATH.findall(piece):
                    exists, covers = index.path(reference.rstrip('.'))
                    if not exists:
                        errors.append(f'row {row}: {reference} does not exist')
                    covered |= covers
                in_list = (NAME_LIST.search(piece) is not None
                           or (in_list and piece.strip() in (',', 'and', 'or', ', and'))
                           or (piece.strip() == '(' and position > 0
                               and PATH.fullmatch(pieces[position - 1][1]) is not None))
                continue
            if PATH.fullmatch(piece):
                exists, covers = index.path(piece)
                if not exists:
                    errors.append(f'row {row}: {piece} does not exist')
                covered |= covers
                if exists and covers and not piece.endswith('/'):
                    named_file = index.root / piece.partition('::')[0]
            elif re.fullmatch(r'test_\w+', piece):
                if piece not in index.functions:
                    errors.append(f'row {row}: no test function {piece}')
                covered = True
            elif piece.startswith('make '):
                if piece.split()[1] not in index.targets:
                    errors.append(f'row {row}: no make target {piece.split()[1]}')
                covered = True
            elif in_list and not index.has_name(piece, named_file):
                where = named_file.relative_to(index.root) if named_file else 'tests/ or runs/'
                errors.append(f'row {row}: the name {piece} is not in {where}')
        if not covered and not none:
            errors.append(f'row {row}: names no test, test file, make target, runs/ path or '
                          f'"None:" with a reason')
    return errors


# Tests

@pytest.fixture(scope='module')
def documents():
    trees, texts = {}, {}
    for path in sorted(DOC.glob('*.rst')):
        texts[path.name], trees[path.name] = load(path.name)
    for name in OWN:
        if name not in trees:
            pytest.fail(f'doc/{name} is missing')
    return trees, texts


@pytest.mark.parametrize('path', sorted(DOC.glob('*.rst')), ids=lambda path: path.name)
def test_parses_without_warnings(path):
    problems, tree = parse(path.read_text(encoding='utf-8'), path)
    assert tree is not None and problems == []


@pytest.mark.parametrize('path', sorted(DOC.glob('*.rst')), ids=lambda path: path.name)
def test_renders_to_html(path):
    assert render(path) == []
    assert (BUILD / (path.stem + '.html')).stat().st_size > 0


@pytest.mark.parametrize('case', ['broken_reference.rst', 'broken_table.rst', 'broken_title.rst'])
def test_broken_input_fails(case):
    problems, _ = parse((CASES / case).read_text(encoding='utf-8'), CASES / case)
    assert problems


def test_named_sections_exist(documents):
    trees, _ = documents
    assert check_references(trees) == []


def test_named_section_missing_fails(documents):
    trees, texts = documents
    broken = texts['specification.rst'].replace('section *Configuration changes*',
                                                'section *Configuration updates*')
    _, tree = parse(broken, 'specification.rst')
    assert check_references(dict(trees, **{'specification.rst': tree}))


def test_register_resets_match(documents):
    trees, _ = documents
    assert check_register_resets(trees['interface.rst'], PACKAGE.read_text()) == []


def test_register_reset_mismatch_fails(documents):
    trees, texts = documents
    broken = texts['interface.rst'].replace('     - MATCH_TH\n     - RW\n     - 8\n     - 6\n',
                                            '     - MATCH_TH\n     - RW\n     - 8\n     - 7\n')
    assert broken != texts['interface.rst']
    _, tree = parse(broken, 'interface.rst')
    assert check_register_resets(tree, PACKAGE.read_text())


def test_sequences_name_registers_of_the_map(documents):
    trees, _ = documents
    assert check_sequence_names(trees['interface.rst']) == []


def test_sequence_name_outside_the_map_fails(documents):
    _, texts = documents
    text = texts['interface.rst']
    sequences = text.index('Host sequences\n--------------')
    broken = {
        'ILLUM_CLR is not in the register map':
            text[:sequences] + text[sequences:].replace('``ILLUM_CLEAR``', '``ILLUM_CLR``', 1),
        'STATUS bit 4 is outside its 4 bits':
            text[:sequences] + text[sequences:].replace(
                '``STATUS`` of each head until bits 0 and 1',
                '``STATUS`` of each head until bits 0 and 4', 1),
        'HOSTS_* matches no register':
            text[:sequences] + text[sequences:].replace('then ``FLASH_BUFFER``',
                                                        'then ``HOSTS_*``', 1),
    }
    for message, case in broken.items():
        assert case != text, message
        _, tree = parse(case, 'interface.rst')
        errors = check_sequence_names(tree)
        assert any(message in error for error in errors), (message, errors)
    _, tree = parse(text.replace('Host sequences\n--------------', 'Host steps\n----------'),
                    'interface.rst')
    assert check_sequence_names(tree) == ['interface: no section "Host sequences"']


def test_word_layouts_match_model(documents):
    trees, _ = documents
    assert check_word_layouts(trees['interface.rst']) == []


def test_word_layout_mismatch_fails(documents):
    _, texts = documents
    broken = texts['interface.rst'].replace('   * - 113:100', '   * - 112:100')
    assert broken != texts['interface.rst']
    _, tree = parse(broken, 'interface.rst')
    assert check_word_layouts(tree)


def test_budget_totals(documents):
    trees, _ = documents
    assert check_budget_totals(trees['specification.rst']) == []


def test_budget_total_mismatch_fails(documents):
    _, texts = documents
    broken = texts['specification.rst'].replace('   * - total\n     - 189',
                                                '   * - total\n     - 190')
    assert broken != texts['specification.rst']
    _, tree = parse(broken, 'specification.rst')
    assert check_budget_totals(tree)


def test_schedule_matches_package(documents):
    _, texts = documents
    assert check_schedule(texts['specification.rst'], PACKAGE.read_text()) == []


def test_schedule_mismatch_fails(documents):
    _, texts = documents
    broken_package = PACKAGE.read_text().replace('SLOT_CLOCKS  = 20', 'SLOT_CLOCKS  = 22')
    assert broken_package != PACKAGE.read_text()
    assert check_schedule(texts['specification.rst'], broken_package)


def test_wrap_table_matches_model(documents):
    trees, _ = documents
    assert check_wrap_table(trees['specification.rst']) == []


def test_wrap_table_mismatch_fails(documents):
    _, texts = documents
    table = texts['specification.rst'].index('.. list-table:: Wrap counts')
    broken = (texts['specification.rst'][:table]
              + texts['specification.rst'][table:].replace('   * - n2\n     - 0\n     - 1',
                                                           '   * - n2\n     - 0\n     - 2', 1))
    assert broken != texts['specification.rst']
    _, tree = parse(broken, 'specification.rst')
    assert check_wrap_table(tree)


def test_blend_examples_match_model(documents):
    trees, _ = documents
    assert check_blend_examples(trees['specification.rst']) == []


def test_blend_example_mismatch_fails(documents):
    _, texts = documents
    broken = texts['specification.rst'].replace('1,999.500', '2,000.000')
    assert broken != texts['specification.rst']
    _, tree = parse(broken, 'specification.rst')
    assert check_blend_examples(tree)


SOLVE = ROOT / 'rtl' / 'solve' / 'phasor_solve.sv'


def test_cycle_table_matches_solve_unit(documents):
    trees, _ = documents
    assert SOLVE.exists(), f'{SOLVE} is missing'
    assert check_cycle_table(trees['specification.rst'], SOLVE.read_text()) == []


def test_cycle_table_mismatch_fails(documents):
    trees, _ = documents
    broken = SOLVE.read_text().replace('ISSUE_BLEND    = 48', 'ISSUE_BLEND    = 49')
    assert broken != SOLVE.read_text()
    assert check_cycle_table(trees['specification.rst'], broken)


def test_gap_timeout_matches_model(documents):
    _, texts = documents
    assert check_gap_timeout(texts['interface.rst']) == []


def test_gap_timeout_mismatch_fails(documents):
    _, texts = documents
    broken = texts['interface.rst'].replace('no accepted packet for 3.0 ms',
                                            'no accepted packet for 3.5 ms')
    assert broken != texts['interface.rst']
    assert check_gap_timeout(broken)


def test_wording(documents):
    _, texts = documents
    assert check_wording({name: texts[name] for name in OWN}) == []


def test_wording_fails_on_a_reference_file_name():
    assert check_wording({'case': 'see motion-detection-paper.txt'})


def test_wording_fails_on_an_image_outside_the_repository_or_missing():
    picture = '.. image:: ../runs/pnr_release/placement-591f5e9.png\n'
    assert check_wording({'case': picture}) == []
    assert check_wording({'case': '.. image:: ../../outside.png\n'})
    assert check_wording({'case': '.. image:: ../runs/pnr_release/missing.png\n'})
    assert check_wording({'case': picture + 'see ../runs/pnr_release\n'})


def test_review_rows_name_their_tests(documents):
    trees, _ = documents
    assert check_review_tests(trees['design_review.rst'], ReviewIndex(ROOT)) == []


def test_review_row_without_a_test_fails(documents):
    _, texts = documents
    index = ReviewIndex(ROOT)
    text = texts['design_review.rst']
    spatial = '     - ``tests/test_spatial_spec.py`` (wrap-count boundaries, 60,000 wrap)'
    broken = {
        'row C3: the test column is empty': text.replace(spatial, '     -'),
        'row C3: names no test': text.replace(spatial, '     - The spatial testbench.'),
        'row C3: tests/test_spatial.py does not exist': text.replace('test_spatial_spec.py`` (wrap',
                                                                     'test_spatial.py`` (wrap'),
        'row 4: no test function test_opening_border_rules': text.replace(
            '``test_opening_border_rule``', '``test_opening_border_rules``'),
        'row F3: no make target model-runs': text.replace('``make model-run``: ratio',
                                                           '``make model-runs``: ratio'),
        'row K1: the name duty_zero is not in tests/test_ctrl_head_io.py': text.replace(
            'scenarios ``duty_zero_period``', 'scenarios ``duty_zero``'),
        'row C8: "None:" without a reason': text.replace('     - ``runs/model/README.md``\n',
                                                          '     - None: later.\n'),
        'a review table without': text.replace('     - Test or run\n', '     - Covered by\n', 1),
    }
    for message, case in broken.items():
        assert case != text, message
        _, tree = parse(case, 'design_review.rst')
        errors = check_review_tests(tree, index)
        assert any(error.startswith(message) for error in errors), (message, errors)
